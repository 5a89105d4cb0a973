# =============================================================================
# electrical.sdc    Derates, port drive and load
# =============================================================================

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# -----------------------------------------------------------------------------
# Core clock reference
# -----------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers once the
# tree is built, and from the clock source before it.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
