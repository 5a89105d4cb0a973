# =============================================================================
# scan.sdc    Scan shift and capture constraints
# =============================================================================

set mode scan

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The test-port registers run on clk through the clock multiplexer, so tp_clk
# has no clock in this mode.
create_clock -name clk -period 20.0 [get_ports clk]

set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# -----------------------------------------------------------------------------
# Mode pins
# -----------------------------------------------------------------------------

# Clock multiplexer selects clk, and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]
# Macro BIST ports are deselected.
set_case_analysis 0 [get_ports bist_mode]

# -----------------------------------------------------------------------------
# Interfaces
# -----------------------------------------------------------------------------

source constraints/electrical.sdc
source constraints/streams.sdc
source constraints/test_port.sdc
source constraints/scan_ports.sdc
