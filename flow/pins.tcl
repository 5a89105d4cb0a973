# =============================================================================
# pins.tcl    Port placement on the north, south and west edges
# =============================================================================

set core       [[ord::get_db_block] getCoreArea]
set core_left  [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set die_middle [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]] / 2}]
set centre     [expr {($core_left + $core_right) / 2}]

# Stream pins sit in the gap that the macro strips leave at the centre.
set half_gap [expr {$::env(STREAM_PIN_GAP) / 2 - 10}]
set gap_span [expr {$centre - $half_gap}]-[expr {$centre + $half_gap}]

# -----------------------------------------------------------------------------
# North stream
# -----------------------------------------------------------------------------

set_io_pin_constraint -region top:$gap_span -pin_names [get_ports n_*]
set_io_pin_constraint -group -order -pin_names [get_ports n_data*]

# -----------------------------------------------------------------------------
# South stream
# -----------------------------------------------------------------------------

set_io_pin_constraint -region bottom:$gap_span -pin_names [get_ports s_*]
set_io_pin_constraint -group -order -pin_names [get_ports s_data*]

# -----------------------------------------------------------------------------
# West edge: clock, resets, modes, test port and scan
# -----------------------------------------------------------------------------

place_pin -pin_name clk -layer Metal3 -location [list 0 $die_middle] -force_to_die_boundary

set west_ports {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {![string match n_* $name] && ![string match s_* $name] && $name ne "clk"} {
    lappend west_ports $port
  }
}

# The band between the macro strips keeps west pins clear of the macros.
set band_half [expr {$::env(WEST_PIN_SPAN) / 2}]
set_io_pin_constraint -region left:[expr {$die_middle - $band_half}]-[expr {$die_middle + $band_half}] \
  -pin_names $west_ports
foreach bus {tp_addr tp_wdata tp_rdata scan_in scan_out} {
  set_io_pin_constraint -group -order -pin_names [get_ports $bus*]
}

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2
