# =============================================================================
# fill_timing.tcl    Timing of the routed layout with its metal fill grounded
# =============================================================================

# Sign-off extracts the signal wires without the metal fill. This script
# bounds the fill's effect: with FILL=ground every fill shape becomes a VSS
# wire before extraction, so that each signal wire sees it as grounded
# metal, which loads the wire at least as much as the floating fill does.
# With FILL=none the same extraction runs without it, for the difference.
# It reads the layout's DEF in OpenROAD, whose extraction gives sign-off's
# wire capacitance. Inputs come from the environment: DEF_FILE, CORNER
# (slow or fast), FILL,
# RCX_RULES, CAP_SCALE (sign-off's capacitance scale of the corner), SPEF
# (a scratch file), REPORT and optionally THROUGH, a pin pattern whose
# paths are reported apart. One corner is loaded a session. With the fill
# grounded, a negative setup or hold slack fails the check.

set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set cell_corner  [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

define_corners $corner
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_$macro_corner.lib
}
source flow/eco_views.tcl
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Fill as grounded metal
# -----------------------------------------------------------------------------

# A database without fill has nothing to bound, so the check fails on it.
set fills [$block getFills]
puts "fill shapes in the database: [llength $fills]"
if {[llength $fills] == 0} {
  puts "FAIL no metal fill in $::env(DEF_FILE)"
  exit 1
}

set tied 0
if {$::env(FILL) eq "ground"} {
  set vss  [$block findNet VSS]
  set wire [odb::dbSWire_create $vss ROUTED]
  foreach fill $fills {
    set box [$fill getRect]
    odb::dbSBox_create $wire [$fill getTechLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    incr tied
  }
  # The shapes now stand as VSS wires, so the fill itself goes.
  foreach fill $fills {
    odb::dbFill_destroy $fill
  }
}
puts "fill shapes tied to VSS: $tied"

# -----------------------------------------------------------------------------
# Extraction at the corner's capacitance scale
# -----------------------------------------------------------------------------

source scripts/extract_scaled.tcl
extract_scaled $::env(RCX_RULES) $::env(SPEF) $::env(CAP_SCALE)

# -----------------------------------------------------------------------------
# Functional mode
# -----------------------------------------------------------------------------

# Port delays count from the tree's mean arrival, as at sign-off.
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]

# The timer's own unit is the second.
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e9}]
set report [open $::env(REPORT) w]
puts $report "corner $corner fill $::env(FILL) tied $tied"
puts $report [format "setup_slack %.4f" $setup]
puts $report [format "hold_slack %.4f" $hold]
close $report
report_checks -path_delay max -group_path_count 3 -format end >> $::env(REPORT)
report_checks -path_delay min -group_path_count 3 -format end >> $::env(REPORT)
puts [format "corner %s fill %s setup_slack %.4f hold_slack %.4f" $corner $::env(FILL) $setup $hold]

# Paths through the pins that THROUGH names, such as an ECO's new cells
if {[info exists ::env(THROUGH)] && $::env(THROUGH) ne ""} {
  set pins [get_pins $::env(THROUGH)]
  if {[llength $pins] == 0} {
    puts "FAIL no pin matches $::env(THROUGH)"
    exit 1
  }
  set through {}
  foreach delay {max min} {
    set ends [find_timing_paths -through $pins -path_delay $delay]
    lappend through [get_property [lindex $ends 0] slack]
    report_checks -through $pins -path_delay $delay -format full_clock_expanded >> $::env(REPORT)
  }
  puts [format "corner %s fill %s through %s setup_slack %.4f hold_slack %.4f" \
    $corner $::env(FILL) $::env(THROUGH) {*}$through]
}

# With the fill grounded, both slacks must stay at or above zero.
if {$::env(FILL) eq "ground" && ($setup < 0 || $hold < 0)} {
  puts "FAIL slack below zero with the fill grounded at the $corner corner"
  exit 1
}
