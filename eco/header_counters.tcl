# =============================================================================
# header_counters.tcl    ECO: frame-error counters in the parameter header
# =============================================================================

# The output register's bits 55:24 load ERR_FRAME with the header beat. In
# release 1.1 those bits of the header are zero, so each bit's next state
# becomes its old next state OR (header load AND counter bit): one AND-OR
# gate in front of each flip-flop's D pin, and a header-load decode from the
# output unit's registers. No register is added, so the clock tree and the
# scan chains stay as they are.

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db  $::env(START_DATABASE)
read_sdc $::env(START_SDC)
set_propagated_clock [all_clocks]
source $::env(WIRE_RC_FILE)

set block [ord::get_db_block]
set db    [ord::get_db]

# The router records every net that the edits below touch.
set_routing_layers -signal Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2-TopMetal1 0.05
global_route -start_incremental

# -----------------------------------------------------------------------------
# Registers and ports of the change
# -----------------------------------------------------------------------------

# Flip-flops by their RTL name, without the synthesis suffix
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {"\\" ""} [$inst getName]]
  if {[regsub {\$_.*$} $name "" base]} {
    dict set registers $base $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the start database"
  }
  return [dict get $::registers $name]
}

# A register whose output already drives the cells' limit of eight loads is
# read from a buffer on that output that has room.
proc register_output {name} {
  set net [[[register $name] findITerm Q] getNet]
  if {[llength [$net getITerms]] <= 8} {
    return $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set copy [[$inst findITerm X] getNet]
    if {[llength [$copy getITerms]] <= 8} {
      return $copy
    }
  }
  error "no buffered copy of $name with room for a load"
}

# An input port's buffered net, where the port drives one buffer only
proc port_input {name} {
  set net [[$::block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# -----------------------------------------------------------------------------
# New cells
# -----------------------------------------------------------------------------

set added_cells {}
set touched_nets {}

proc touch {net} {
  if {[lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
  return $net
}

# Makes a cell whose output drives a new net of its name with _y appended,
# since a cell and a net may not share a name in the netlist
proc add_cell {name master_name output inputs} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect [touch $net]
  }
  set net [odb::dbNet_create $::block ${name}_y]
  [$inst findITerm $output] connect [touch $net]
  lappend ::added_cells $inst
  return $net
}

# -----------------------------------------------------------------------------
# Header load
# -----------------------------------------------------------------------------

# The output unit's own advance decode is reused. Synthesis named its
# complement, !advance = !(!bist_mode and (!s_valid or s_ready)), u_output._0002_;
# the net is checked to be driven from the s_ready port's buffer.
set advance_low [$block findNet u_output._0002_]
set advance_driver ""
foreach iterm [$advance_low getITerms] {
  if {[$iterm isOutputSignal]} {
    set advance_driver [$iterm getInst]
  }
}
set from_ready 0
foreach iterm [$advance_driver getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] eq [port_input s_ready]} {
    set from_ready 1
  }
}
if {!$from_ready} {
  error "u_output._0002_ is not the advance decode of the start database"
}
touch $advance_low

# The output register takes the parameter beat of index 0 when a parameter
# packet starts (no packet active, no reply waiting, a parameter packet
# waiting and the older label packet not) and, as the RTL reads, when a
# parameter packet is active at beat 0, which never occurs. Both terms are
# built, so that the netlist matches the RTL in every state.
set reply_empty [add_cell eco_header_reply_empty sg13g2_nor3_1 Y [list \
  A [register_output u_output.reply_count\[0\]] \
  B [register_output u_output.reply_count\[1\]] \
  C [register_output u_output.reply_count\[2\]]]]

# The older label packet is label_todo[!param_buffer] while a parameter
# packet waits.
set older_labels [add_cell eco_header_older_labels sg13g2_mux2_1 X [list \
  A0 [register_output u_output.label_todo\[1\]] \
  A1 [register_output u_output.label_todo\[0\]] \
  S  [register_output u_output.param_buffer]]]

set start_low [add_cell eco_header_start_low sg13g2_nand3b_1 Y [list \
  A_N $older_labels \
  B   $reply_empty \
  C   [register_output u_output.param_todo]]]

set beat_zero [add_cell eco_header_beat_zero sg13g2_nor4_1 Y [list \
  A [register_output u_output.beat\[0\]] \
  B [register_output u_output.beat\[1\]] \
  C [register_output u_output.beat\[2\]] \
  D [register_output u_output.beat\[3\]]]]

set active_low [add_cell eco_header_active_low sg13g2_nand2b_1 Y [list \
  A_N [register_output u_output.packet_labels] \
  B   $beat_zero]]

# packet_active has room for one more load only, so it is read once, as a select
set header_low [add_cell eco_header_select_low sg13g2_mux2_1 X [list \
  A0 $start_low \
  A1 $active_low \
  S  [register_output u_output.packet_active]]]

set header_load [add_cell eco_header_load sg13g2_nor2_1 Y [list \
  A $advance_low \
  B $header_low]]

# -----------------------------------------------------------------------------
# Header bits
# -----------------------------------------------------------------------------

# Bits 39:24 take abandoned frames, bits 55:40 stray beats
set header_flops {}
for {set bit 24} {$bit < 56} {incr bit} {
  if {$bit < 40} {
    set counter u_regs.abandoned_frames\[[expr {$bit - 24}]\]
  } else {
    set counter u_regs.stray_beats\[[expr {$bit - 40}]\]
  }
  set flop [register u_output.s_data\[$bit\]]
  set d_pin [$flop findITerm D]
  set next_state [$d_pin getNet]
  $d_pin disconnect
  touch $next_state
  set gated [add_cell eco_header_bit_$bit sg13g2_a21o_1 X [list \
    A1 $header_load \
    A2 [register_output $counter] \
    B1 $next_state]]
  $d_pin connect $gated
  lappend header_flops $flop
}

# The decode drives 32 gates through four buffers of eight loads each, for
# the cells' fanout limit of 8. The gates are grouped by position.
set gates {}
foreach inst $added_cells {
  if {[string match eco_header_bit_* [$inst getName]]} {
    lappend gates $inst
  }
}
set gates_by_x {}
foreach flop $header_flops gate $gates {
  set box [$flop getBBox]
  lappend gates_by_x [list [$box xMin] [$box yMin] $gate $flop]
}
set gates_by_x [lsort -integer -index 0 $gates_by_x]
for {set group 0} {$group < 4} {incr group} {
  set members [lrange $gates_by_x [expr {$group * 8}] [expr {$group * 8 + 7}]]
  set buffered [add_cell eco_header_load_$group sg13g2_buf_2 X [list A $header_load]]
  foreach member $members {
    set pin [[lindex $member 2] findITerm A1]
    $pin disconnect
    $pin connect $buffered
  }
}

# -----------------------------------------------------------------------------
# Placement in free sites
# -----------------------------------------------------------------------------

# Every row is filled to the end with fill and decap cells. A new cell goes
# into the nearest run of fill cells that is wide enough, those fill cells
# are removed, and the sites it leaves over get new fill cells. No other
# cell moves.
set filler_masters {}
foreach name {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1} {
  lappend filler_masters [$db findMaster $name]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed_fillers {}
set new_fillers 0

proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# Fill cells of each row inside the search window, as {x_min x_max inst}
proc window_fillers {x_min y_min x_max y_max} {
  set rows [dict create]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y_max || [$box yMax] <= $y_min} continue
    if {[$box xMin] >= $x_max || [$box xMax] <= $x_min} continue
    dict set rows [$box yMin] [list $row {}]
  }
  foreach inst [$::block getInsts] {
    if {![is_filler $inst]} continue
    set box [$inst getBBox]
    set y [$box yMin]
    if {![dict exists $rows $y]} continue
    if {[$box xMin] >= $x_max || [$box xMax] <= $x_min} continue
    lassign [dict get $rows $y] row cells
    lappend cells [list [$box xMin] [$box xMax] $inst]
    dict set rows $y [list $row $cells]
  }
  return $rows
}

# Fills the span from x_min to x_max of a row with fill cells, widest first
proc refill {row x_min x_max} {
  set y [lindex [$row getOrigin] 1]
  set x $x_min
  foreach master $::filler_masters {
    set width [$master getWidth]
    while {$x + $width <= $x_max} {
      set inst [odb::dbInst_create $::block $master eco_header_fill_$::new_fillers]
      incr ::new_fillers
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + $width}]
    }
  }
  if {$x != $x_max} {
    error "span [expr {$x_max - $x}] left unfilled in row at y $y"
  }
}

proc place_in_fillers {inst target_x target_y} {
  set width  [[$inst getMaster] getWidth]
  set window [expr {$::row_height * 20}]
  set rows [window_fillers [expr {$target_x - $window}] [expr {$target_y - $window}] \
                           [expr {$target_x + $window}] [expr {$target_y + $window}]]
  set best {}
  dict for {y entry} $rows {
    lassign $entry row cells
    set row_x [lindex [$row getOrigin] 0]

    # Merge abutting fill cells into runs
    set runs {}
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x_min x_max filler
      if {[llength $runs] > 0 && [lindex $runs end 1] == $x_min} {
        lset runs end 1 $x_max
        set members [lindex $runs end 2]
        lappend members $filler
        lset runs end 2 $members
      } else {
        lappend runs [list $x_min $x_max [list $filler]]
      }
    }
    foreach run $runs {
      lassign $run x_min x_max members
      if {$x_max - $x_min < $width} continue
      set x [expr {$target_x - $width / 2}]
      set x [expr {max($x_min, min($x, $x_max - $width))}]
      set x [expr {$row_x + (($x - $row_x) / $::site_width) * $::site_width}]
      if {$x < $x_min} {
        set x [expr {$x + $::site_width}]
      }
      if {$x + $width > $x_max} continue
      set cost [expr {abs($x + $width / 2 - $target_x) + abs($y + $::row_height / 2 - $target_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $x $members]
      }
    }
  }
  if {$best eq ""} {
    error "no free sites for [$inst getName] within [expr {$window / 1000.0}] um"
  }
  lassign $best cost row x members
  set y [lindex [$row getOrigin] 1]

  # Take out the fill cells under the new cell and fill what they leave over
  foreach filler $members {
    set box [$filler getBBox]
    set filler_min [$box xMin]
    set filler_max [$box xMax]
    if {$filler_max <= $x || $filler_min >= $x + $width} continue
    lappend ::removed_fillers [$filler getName]
    odb::dbInst_destroy $filler
    if {$filler_min < $x} {
      refill $row $filler_min $x
    }
    if {$filler_max > $x + $width} {
      refill $row [expr {$x + $width}] $filler_max
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# The gates next to their flip-flops, then the buffers among their gates,
# then the decode near the output unit's registers
foreach member $gates_by_x {
  lassign $member flop_x flop_y gate flop
  lassign [centre [list $flop]] x y
  place_in_fillers $gate $x $y
}
foreach inst $added_cells {
  set name [$inst getName]
  if {[string match eco_header_bit_* $name]} continue
  if {[regexp {^eco_header_load_[0-9]$} $name]} {
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads [$iterm getInst]
      }
    }
    lassign [centre $loads] x y
    place_in_fillers $inst $x $y
  }
}
set control {}
foreach name {u_output.reply_count[0] u_output.reply_count[1] u_output.reply_count[2]
              u_output.label_todo[0] u_output.label_todo[1] u_output.param_buffer
              u_output.packet_active u_output.param_todo u_output.packet_labels
              u_output.beat[0] u_output.beat[1] u_output.beat[2] u_output.beat[3]} {
  lappend control [register $name]
}
lassign [centre $control] x y
foreach name {eco_header_reply_empty eco_header_older_labels eco_header_start_low
              eco_header_beat_zero eco_header_active_low eco_header_select_low
              eco_header_load} {
  place_in_fillers [$block findInst $name] $x $y
}
global_connect

puts "eco: [llength $added_cells] cells added, [llength $removed_fillers] fill cells removed, $new_fillers fill cells added"
foreach inst $added_cells {
  set box [$inst getBBox]
  puts [format "eco: %-28s %-16s at %9.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Timing of the new paths before routing
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -through [get_pins eco_header_bit_*/X] -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout}
report_checks -through [get_pins eco_header_bit_*/X] -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# -----------------------------------------------------------------------------
# Routing of the touched nets
# -----------------------------------------------------------------------------

# The metal fill comes out first, so that the router sees no shape that it
# does not own, and is drawn again once the wires stand.
set fill_shapes [llength [$block getFills]]
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $fill_shapes fill shapes removed, [llength $touched_nets] nets to route"
global_route -end_incremental
detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter 64 -verbose 1

# -----------------------------------------------------------------------------
# Fill and result
# -----------------------------------------------------------------------------

density_fill -rules $::env(FILL_CONFIG)
puts "eco: [llength [$block getFills]] fill shapes drawn"
write_db $::env(RESULT_DATABASE)
