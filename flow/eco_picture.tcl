# =============================================================================
# eco_picture.tcl    Region of the metal-only ECO, spares and wires
# =============================================================================

source [file join [file dirname [info script]] eco_views.tcl]
read_def $::env(DEF)

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Spares in use, from the stage's list
set spares {}
set file [open $::env(ECO_SPARES)]
gets $file
while {[gets $file line] >= 0} {
  set name [lindex [split $line ,] 0]
  if {[lsearch -exact $spares $name] < 0} {
    lappend spares $name
  }
}
close $file

set file [open $::env(ECO_NETS)]
set nets [split [string trim [read $file]] "\n"]
close $file

# The picture spans the spares in use with 60 um around them.
set left   1e9
set bottom 1e9
set right  -1e9
set top    -1e9
foreach name $spares {
  set box [[$block findInst $name] getBBox]
  set left   [expr {min($left, [$box xMin] / double($micron))}]
  set bottom [expr {min($bottom, [$box yMin] / double($micron))}]
  set right  [expr {max($right, [$box xMax] / double($micron))}]
  set top    [expr {max($top, [$box yMax] / double($micron))}]
}
set area [list [expr {$left - 60}] [expr {$bottom - 60}] [expr {$right + 60}] [expr {$top + 60}]]

# Cells without supply grid, regions or other wires; the spares in use in
# red and the rerouted nets in cyan
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Regions" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  foreach name $spares {
    select -type Inst -name $name -highlight 4
  }
  foreach name $nets {
    select -type Net -name $name -highlight 2
  }
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -area $area -resolution $::env(RESOLUTION) $::env(PICTURE)
} false
