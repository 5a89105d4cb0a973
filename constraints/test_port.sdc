# =============================================================================
# test_port.sdc    Test port and reset port delays
# =============================================================================

set test_inputs  [get_ports -filter "direction == input" {tp_req tp_we tp_addr* tp_wdata*}]
set test_outputs [get_ports -filter "direction == output" tp_*]

if {$mode ne "scan"} {

  # ---------------------------------------------------------------------------
  # Test port, tp_clk
  # ---------------------------------------------------------------------------

  set test_outside [at_mean_arrival tp_clk]

  set_input_delay  {*}$test_outside -max 20.0 $test_inputs
  set_input_delay  {*}$test_outside -min 0.1  $test_inputs
  set_output_delay {*}$test_outside -max 20.0 $test_outputs
  set_output_delay {*}$test_outside -min 0.0  $test_outputs

} else {

  # ---------------------------------------------------------------------------
  # Test port and resets, clk
  # ---------------------------------------------------------------------------

  # The clock multiplexer puts the test-port registers on clk, and scan_mode
  # bypasses both reset synchronizers, so these ports are ordinary clk paths
  # at 40% of the shift period.
  set test_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
  set reset_inputs [get_ports {rst_n tp_rst_n}]

  # tp_clk only reaches the deselected leg of the clock multiplexer.
  lappend test_inputs [get_ports tp_clk]

  set_input_delay  {*}$core_outside -max $test_budget $test_inputs
  set_input_delay  {*}$core_outside -min 0.1          $test_inputs
  set_input_delay  {*}$core_outside -max $test_budget $reset_inputs
  set_input_delay  {*}$core_outside -min 0.1          $reset_inputs
  set_output_delay {*}$core_outside -max $test_budget $test_outputs
  set_output_delay {*}$core_outside -min 0.0          $test_outputs
}
