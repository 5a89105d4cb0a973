# =============================================================================
# clock_skew.tcl    Clock skew and insertion delay at one corner
# =============================================================================

# Sign-off counts registers alone, so this adds the macros' clock pins and
# holds clk to the specification's 0.6 ns of skew and 3.0 ns of insertion
# delay. One corner is loaded a session, so that no arrival mixes corners.
# Inputs come from the environment: DATABASE, the project's SDC, CORNER
# (slow, fast or typ), REPORT and, for a routed layout, SPEF.

set max_skew      0.6
set max_insertion 3.0
set clock_name    clk

set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set cell_corner  [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]

# -----------------------------------------------------------------------------
# Design at one corner
# -----------------------------------------------------------------------------

define_corners $corner
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_$macro_corner.lib
}
read_db $::env(DATABASE)

source flow/wire_rc.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# The project's constraints, with port delays from the tree's mean arrival
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Clock pins
# -----------------------------------------------------------------------------

# Clock gates drive the tree below them and are no sinks of it.
set register_pins {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
  if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} continue
  lappend register_pins $pin
}

set macro_pins {}
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[string match *CLK [get_name $pin]] && $clock_name in $clocks} {
      lappend macro_pins $pin
    }
  }
}

if {[llength $register_pins] == 0 || [llength $macro_pins] == 0} {
  puts "FAIL  no register or macro clock pins on $clock_name"
  exit 1
}

# Latest and earliest rising arrival at each pin, derates included, with the
# place of its instance in um.
proc arrivals {pins} {
  set found {}
  foreach pin $pins {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e10 || abs($early) > 1e10} {
      puts "FAIL  no clock arrival at [get_full_name $pin]"
      exit 1
    }
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    lappend found [list [get_full_name $pin] $late $early \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
  return $found
}

set registers [arrivals $register_pins]
set macros    [arrivals $macro_pins]
set all       [concat $registers $macros]

proc extremes {items index} {
  set sorted [lsort -real -index $index $items]
  list [lindex $sorted 0] [lindex $sorted end]
}

# -----------------------------------------------------------------------------
# Skew and insertion delay
# -----------------------------------------------------------------------------

# Skew is the larger spread, of the late or of the early arrivals, over every
# pin. Insertion delay is the latest arrival from the clock port.
lassign [extremes $all 1] late_first late_last
lassign [extremes $all 2] early_first early_last
set late_spread  [expr {[lindex $late_last 1] - [lindex $late_first 1]}]
set early_spread [expr {[lindex $early_last 2] - [lindex $early_first 2]}]
set skew         [expr {max($late_spread, $early_spread)}]
set insertion    [lindex $late_last 1]

lassign [extremes $registers 1] register_first register_last
lassign [extremes $macros 1] macro_first macro_last

# The chip balances its tree on the mean late arrival at the registers
set register_sum 0.0
foreach register $registers {
  set register_sum [expr {$register_sum + [lindex $register 1]}]
}
set register_mean [expr {$register_sum / [llength $registers]}]

# Lead of each macro's clock pin over the registers within 150 um of the
# macro's outline.
set near 150.0
set leads {}
foreach item $macros {
  lassign $item name late early left bottom right top
  set sum 0.0
  set count 0
  foreach register $registers {
    lassign $register - register_late - x y
    if {$x > $left - $near && $x < $right + $near && $y > $bottom - $near && $y < $top + $near} {
      set sum [expr {$sum + $register_late}]
      incr count
    }
  }
  if {$count} {
    lappend leads [list $name [expr {$sum / $count - $late}] $count]
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set report [open $::env(REPORT) w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}

say [format "corner %s, clock %s: %d register and %d macro clock pins" $corner $clock_name \
  [llength $registers] [llength $macros]]
say [format "registers   late arrival %.3f to %.3f ns, mean %.3f ns" [lindex $register_first 1] [lindex $register_last 1] $register_mean]
say [format "macros      late arrival %.3f to %.3f ns" [lindex $macro_first 1] [lindex $macro_last 1]]
say [format "earliest    %.3f ns at %s" [lindex $late_first 1] [lindex $late_first 0]]
say [format "latest      %.3f ns at %s" [lindex $late_last 1] [lindex $late_last 0]]
say [format "spread      late %.3f ns, early %.3f ns" $late_spread $early_spread]
foreach lead [lsort -real -index 1 $leads] {
  say [format "lead        %6.3f ns over %4d registers near %s" [lindex $lead 1] [lindex $lead 2] [lindex $lead 0]]
}

set failures 0
foreach {name value limit} [list skew $skew $max_skew insertion $insertion $max_insertion] {
  set verdict [expr {$value <= $limit ? "ok  " : "FAIL"}]
  if {$value > $limit} {
    incr failures
  }
  say [format "%s  %-9s %.3f ns, limit %.1f ns" $verdict $name $value $limit]
}
close $report

exit [expr {$failures ? 1 : 0}]
