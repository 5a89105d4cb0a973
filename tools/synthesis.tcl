# =============================================================================
# synthesis.tcl    Synthesis of the motion estimator
# =============================================================================

# Words: lanes, result folder, then the RTL sources.
set lanes   [lindex $argv 0]
set results [lindex $argv 1]
set sources [lrange $argv 2 end]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

set_thread_count 8

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The cells' library goes first, because it sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# Registers keep their names and polarity so that sign-off can pair them with
# the RTL, and units stay apart so that each cell keeps its unit's prefix.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator .
set_keep_hierarchy -all -across

read_rtl -top gme -parameter LANES=$lanes {*}$sources

# Kit clock gates that the RTL places stay, also where always enabled.
link_design
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff constraints/func.sdc

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synthesize -effort medium

write_netlist -flat -paths $results/gme.v
report_results              > $results/results.txt
report_cell_usage -flat     > $results/cells.txt
report_checks -path_count 20 > $results/paths.txt
