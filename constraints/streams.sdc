# =============================================================================
# streams.sdc    North and south stream port delays
# =============================================================================

# -----------------------------------------------------------------------------
# North stream, clk
# -----------------------------------------------------------------------------

set north_inputs  [get_ports -filter "direction == input" n_*]
set north_outputs [get_ports -filter "direction == output" n_*]

set_input_delay  {*}$core_outside -max 3.1 $north_inputs
set_input_delay  {*}$core_outside -min 0.1 $north_inputs
set_output_delay {*}$core_outside -max 3.1 $north_outputs
set_output_delay {*}$core_outside -min 0.0 $north_outputs

# -----------------------------------------------------------------------------
# South stream, clk
# -----------------------------------------------------------------------------

set south_inputs  [get_ports -filter "direction == input" s_*]
set south_outputs [get_ports -filter "direction == output" s_*]

set_input_delay  {*}$core_outside -max 3.5 $south_inputs
set_input_delay  {*}$core_outside -min 0.1 $south_inputs
set_output_delay {*}$core_outside -max 3.5 $south_outputs
set_output_delay {*}$core_outside -min 0.0 $south_outputs
