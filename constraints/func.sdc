# =============================================================================
# func.sdc    Functional mode constraints
# =============================================================================

set mode func

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk    -period 7.692 [get_ports clk]
create_clock -name tp_clk -period 40.0  [get_ports tp_clk]

set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Test-port clock multiplexer
set tp_clock_mux [get_cells -of_objects [get_pins u_tp_clock_mux.*/X]]
# Its clk leg serves scan only, and the timer would put clk on the test-port
# registers beside tp_clk, since case analysis leaves a mux's data arcs open.
set_disable_timing -from A1 -to X $tp_clock_mux

# -----------------------------------------------------------------------------
# Mode pins
# -----------------------------------------------------------------------------

# Scan multiplexers, clock multiplexer and reset bypass select the functional path.
set_case_analysis 0 [get_ports scan_mode]
# Scan flip-flops capture their functional input.
set_case_analysis 0 [get_ports scan_en]
# Macro BIST ports are deselected.
set_case_analysis 0 [get_ports bist_mode]

# -----------------------------------------------------------------------------
# Interfaces
# -----------------------------------------------------------------------------

source constraints/electrical.sdc
source constraints/streams.sdc
source constraints/test_port.sdc
source constraints/scan_ports.sdc
source constraints/crossings.sdc
