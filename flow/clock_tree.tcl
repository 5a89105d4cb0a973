# =============================================================================
# clock_tree.tcl    Macro clocks, constraints again and repair after the tree
# =============================================================================

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------

# Each macro's clock pins are hung on a new buffer whose input taps the tree
# where the macro will lead the registers near it by about 0.2 ns. That
# covers part of the hold at the macros' inputs and lends time to their read
# paths. The tap is chosen by its arrival, with the buffer's delay and the
# wire's, in ns a mm, estimated. Routed wires add about 0.05 ns to the lead
# at the slow corner, since they slow the deeper register tree more.
set lead         0.20
set reach        800.0
set near         150.0
set buffer_delay 0.12
set wire_delay   0.15
set max_fanout   8

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
estimate_parasitics -placement

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc centre_of {box} {
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers and inverters of the tree, ahead of any clock gate. Only those of
# drive 4 and up serve as taps: a buf_2 that took a macro's branch on top of
# its own load delayed the registers below it by 0.28 ns at the slow corner.
set taps {}
set queue [list $clock_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    set output [output_of $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    lappend queue [$output getNet]
    if {[regexp {_[12]$} [[$inst getMaster] getName]]} continue
    set arrival [get_property [sta::db_to_sta_pin $output] arrival_max_rise]
    lappend taps [list $inst [$output getNet] $arrival {*}[centre_of [$inst getBBox]]]
  }
}

# Registers with their latest clock arrival and place
set registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lappend registers [list [get_property $pin arrival_max_rise] {*}[centre_of [$inst getBBox]]]
}

set pins_of {}
foreach item $::macro_clock_pins {
  lassign $item name pin
  dict lappend pins_of $name $pin
}

# One buffer a macro, in the core just off its pin row, with the arrival
# that the registers near the macro see less the lead as its aim.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set macros {}
set index 0
dict for {name pins} $pins_of {
  set macro [$block findInst $name]
  set box [$macro getBBox]
  lassign [centre_of [[$macro findITerm [lindex $pins 0]] getBBox]] pin_x pin_y

  set sum 0.0
  set count 0
  set left   [expr {[ord::dbu_to_microns [$box xMin]] - $near}]
  set right  [expr {[ord::dbu_to_microns [$box xMax]] + $near}]
  set bottom [expr {[ord::dbu_to_microns [$box yMin]] - $near}]
  set top    [expr {[ord::dbu_to_microns [$box yMax]] + $near}]
  foreach register $registers {
    lassign $register arrival x y
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 941 "No registers near macro $name."
  }

  set offset [expr {[$macro getOrient] eq "R0" ? -12.0 : 12.0}]
  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
  set macro_clock [odb::dbNet_create $block "macro_clock_$index"]
  $macro_clock setSigType CLOCK
  [$buffer findITerm X] connect $macro_clock
  foreach pin $pins {
    [$macro findITerm $pin] connect $macro_clock
  }
  $buffer setLocation [ord::microns_to_dbu $pin_x] [ord::microns_to_dbu [expr {$pin_y + $offset}]]
  $buffer setPlacementStatus PLACED
  dict set macros $name [dict create buffer $buffer pin [lindex $pins 0] \
    target [expr {$sum / $count - $lead}] delay $buffer_delay distance 0.0]
  incr index
}
detailed_placement

# Latest arrival at an instance's output, or at a macro's pin
proc late_arrival {iterm} {
  get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

# Loads on a net, other than one input
proc load_count {net skip} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $skip} {
      incr loads
    }
  }
  return $loads
}

# Each of three rounds picks for every macro the tap whose estimate comes
# nearest its aim, within reach and not full, and then measures the delay
# from the tap to the macro, which the next round's estimate takes.
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  dict for {name macro} $macros {
    set buffer [dict get $macro buffer]
    lassign [centre_of [$buffer getBBox]] buffer_x buffer_y
    set input [$buffer findITerm A]
    set current [$input getNet]

    set best ""
    set best_error 0.0
    foreach tap $taps {
      lassign $tap inst net - x y
      set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
      if {$distance > $reach} continue
      if {[load_count $net $input] >= $max_fanout} continue
      set estimate [expr {[late_arrival [output_of $inst]] + [dict get $macro delay] \
        + $wire_delay * ($distance - [dict get $macro distance]) / 1000.0}]
      set error [expr {abs($estimate - [dict get $macro target])}]
      if {$best eq "" || $error < $best_error} {
        set best [list $inst $net $distance]
        set best_error $error
      }
    }
    if {$best eq ""} {
      utl::error FLW 942 "No clock tree tap within $reach um of macro $name."
    }
    lassign $best inst net distance
    if {$current ne $net} {
      if {$current ne "NULL"} {
        $input disconnect
      }
      $input connect $net
    }
    dict set macros $name tap $inst
    dict set macros $name distance $distance
  }

  estimate_parasitics -placement
  dict for {name macro} $macros {
    set arrival [late_arrival [[$block findInst $name] findITerm [dict get $macro pin]]]
    set tap_arrival [late_arrival [output_of [dict get $macro tap]]]
    set error [expr {abs($arrival - [dict get $macro target])}]
    dict set macros $name delay [expr {$arrival - $tap_arrival}]
    if {![dict exists $macro best_error] || $error < [dict get $macro best_error]} {
      dict set macros $name best_error $error
      dict set macros $name best_tap [dict get $macro tap]
    }
  }
}

# Each macro keeps the tap of its best round, since a later estimate can be
# worse where the taps near a macro are few. A tap that another macro has
# filled since then stays untouched, so that no tree net passes its fanout.
dict for {name macro} $macros {
  set input [[dict get $macro buffer] findITerm A]
  set best_net [[output_of [dict get $macro best_tap]] getNet]
  if {[$input getNet] ne $best_net && [load_count $best_net $input] < $max_fanout} {
    $input disconnect
    $input connect $best_net
  }
}
estimate_parasitics -placement
dict for {name macro} $macros {
  dict set macros $name arrival [late_arrival [[$block findInst $name] findITerm [dict get $macro pin]]]
}

dict for {name macro} $macros {
  utl::info FLW 943 [format "Clock at %s: %.3f ns, %.3f ns ahead of the registers near it." \
    $name [dict get $macro arrival] [expr {[dict get $macro target] + $lead - [dict get $macro arrival]}]]
}

# -----------------------------------------------------------------------------
# Constraints again and repair
# -----------------------------------------------------------------------------

# Port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(GME_SDC_FILE)

estimate_parasitics -placement
repair_timing -setup_margin $::env(GME_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns 100 -match_cell_footprint
detailed_placement
estimate_parasitics -placement

# The flow's own report comes before this hook, so the repaired tree gets one
# here: setup at the slow corner, hold at the fast one.
set report $::env(REPORTS_DIR)/4_clock_tree_timing.rpt

report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_clock_skew -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $report
