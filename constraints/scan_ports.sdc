# =============================================================================
# scan_ports.sdc    Scan chain port delays
# =============================================================================

# Scan ports take 40% of the core period on each side and hold for 0.5% of
# it, which is 8 ns and 0.1 ns at the 20 ns shift clock. The chains' last
# flip-flops drive scan_out in every mode.
set scan_budget  [expr {0.4 * [get_property [get_clocks clk] period]}]
set scan_hold    [expr {0.005 * [get_property [get_clocks clk] period]}]
set scan_inputs  [get_ports -filter "direction == input" scan_in*]
set scan_outputs [get_ports -filter "direction == output" scan_out*]

if {$mode eq "scan"} {
  lappend scan_inputs [get_ports scan_en]
}

set_input_delay  {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay  {*}$core_outside -min $scan_hold   $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $scan_outputs
set_output_delay {*}$core_outside -min 0.0          $scan_outputs
