# =============================================================================
# pins.tcl    Port placement from the pin table of release 1.2
# =============================================================================

# Every signal pin keeps the layer, place and size that it had in release 1.2,
# so that the chip's wiring to the block stays valid from one release to the
# next. pins.txt was written from that release's DEF by scripts/pin_table.py.
# The pins were first placed by region: the stream pins in the gap at the
# centre of their edge, clk at the middle of the west edge, and the resets,
# modes, test port and scan pins within 300 um of it.
set table [open [file join [file dirname [info script]] pins.txt]]
set placed 0
while {[gets $table line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  lassign $line port layer x y width height
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed
}
close $table

set ports [llength [get_ports *]]
if {$placed != $ports} {
  utl::error FLW 950 "The pin table places $placed of the $ports ports."
}
