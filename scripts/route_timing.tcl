# =============================================================================
# route_timing.tcl    Slack of a routed layout read back from its DEF
# =============================================================================

# Extraction and timing of the route check. OpenROAD's extraction of the
# DEF gives sign-off's wire capacitance; the layout tool's extraction of its
# own database read 1 to 3.5% more on the ECO's long nets, which moved their
# slack by up to 0.1 ns.

# Corners and layout
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
source flow/eco_views.tcl
read_def $::env(DEF_FILE)

# Constraints
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Parasitics, each corner at its own capacitance scale
source scripts/extract_scaled.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
foreach {corner scale} {slow 1.12 fast 0.88} {
  scale_spef $::env(SPEF_FILE) $::env(SPEF_FILE).$corner $scale
  read_spef -corner $corner $::env(SPEF_FILE).$corner
}

# Worst slack over both corners, and the ten worst endpoints
puts "FACT slack_corner slow_and_fast"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
puts "FACT end"
