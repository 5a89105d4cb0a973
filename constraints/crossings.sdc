# =============================================================================
# crossings.sdc    Clock domain crossings and asynchronous resets
# =============================================================================

# -----------------------------------------------------------------------------
# clk and tp_clk
# -----------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing ends in a synchronizer or in a
# handshake word held stable until its flag is synchronized, so the data need
# only arrive within one core period and have no hold relation.
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks tp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tp_clk] -to [get_clocks clk]
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tp_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tp_clk]

# -----------------------------------------------------------------------------
# Reset inputs
# -----------------------------------------------------------------------------

set core_reset_stages [get_cells {u_core_reset_sync.stage_q* u_core_reset_sync.sync_q*}]
set test_reset_stages [get_cells {u_tp_reset_sync.stage_q* u_tp_reset_sync.sync_q*}]

set_input_delay 0.0 -clock clk    [get_ports rst_n]
set_input_delay 0.0 -clock tp_clk [get_ports tp_rst_n]

# Each reset is asserted asynchronously and released through a two-stage
# synchronizer, whose stages take the port on their clear pins. One core
# period bounds the assertion, and release is resolved by the stages.
set_max_delay 7.692 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_stages
set_false_path -hold -from [get_ports rst_n] -to $core_reset_stages
set_max_delay 7.692 -ignore_clock_latency -from [get_ports tp_rst_n] -to $test_reset_stages
set_false_path -hold -from [get_ports tp_rst_n] -to $test_reset_stages
