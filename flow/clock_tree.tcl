# =============================================================================
# clock_tree.tcl    Constraints again after the tree, then repair
# =============================================================================

# Port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(GME_SDC_FILE)

estimate_parasitics -placement
repair_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint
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
