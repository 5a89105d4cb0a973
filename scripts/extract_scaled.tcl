# =============================================================================
# extract_scaled.tcl    Extraction at one corner's capacitance scale
# =============================================================================

# The kit's rules hold one set of values, so each corner's file scales the
# extracted capacitance in its header, as sign-off does (1.12 slow, 0.88
# fast).
proc scale_spef {raw spef scale} {
  set input  [open $raw]
  set output [open $spef w]
  while {[gets $input line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      set line "*C_UNIT $scale PF"
    }
    puts $output $line
  }
  close $input
  close $output
}

proc extract_scaled {rules spef scale} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef.raw
  scale_spef $spef.raw $spef $scale
  file delete $spef.raw
  read_spef $spef
}
