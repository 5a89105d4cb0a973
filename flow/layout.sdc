# =============================================================================
# layout.sdc    Functional constraints with scan_en free for repair
# =============================================================================

source constraints/func.sdc

# Shift paths get hold repair only while scan_en is free, so the layout times
# them in the functional mode at the core period. Sign-off times them in the
# scan mode at 20 ns.
unset_case_analysis [get_ports scan_en]

set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min $scan_hold   [get_ports scan_en]

# bist_mode is static in every mode but reaches all 18 macros across the
# block, and repair leaves a net under case analysis alone, so the layout
# leaves it free too and repair buffers it.
unset_case_analysis [get_ports bist_mode]

set_input_delay {*}$core_outside -max $scan_budget [get_ports bist_mode]
set_input_delay {*}$core_outside -min $scan_hold   [get_ports bist_mode]
