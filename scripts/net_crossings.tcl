# =============================================================================
# net_crossings.tcl    Signal nets crossing each vertical cut line
# =============================================================================

read_db $::env(DATABASE)
set block [ord::get_db_block]
set step  [expr {[info exists ::env(STEP)] ? $::env(STEP) : 50}]
set cuts  [expr {[info exists ::env(CUTS)] ? $::env(CUTS) : ""}]

proc centre_x {box} {
  ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Units are the first level of a cell's name, the solver's the second.
proc unit_of {inst} {
  set parts [split [string map {\\ {}} [$inst getName]] .]
  if {[llength $parts] < 2} { return "" }
  if {[lindex $parts 0] eq "u_solver" && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

# -----------------------------------------------------------------------------
# Pin span and units of every signal net
# -----------------------------------------------------------------------------

set spans {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set xs {}
  set units {}
  foreach iterm [$net getITerms] {
    lappend xs [centre_x [[$iterm getInst] getBBox]]
    set unit [unit_of [$iterm getInst]]
    if {$unit ne "" && $unit ni $units} { lappend units $unit }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] { lappend xs [centre_x [$bpin getBBox]] }
    lappend units port
  }
  if {[llength $xs] < 2} continue
  set xs [lsort -real $xs]
  set group [join [lsort $units] " "]
  if {$group eq ""} { set group "top level" }
  if {[string match *clknet* [$net getName]]} { set group clock }
  lappend spans [list [lindex $xs 0] [lindex $xs end] $group]
}

# -----------------------------------------------------------------------------
# Profile along the length
# -----------------------------------------------------------------------------

set width [ord::dbu_to_microns [[$block getDieArea] dx]]
for {set x $step} {$x < $width} {set x [expr {$x + $step}]} { set count($x) 0 }
foreach span $spans {
  lassign $span low high
  for {set x [expr {int(ceil($low / $step)) * $step}]} {$x < $high} {set x [expr {$x + $step}]} {
    if {[info exists count($x)]} { incr count($x) }
  }
}
puts "profile step $step um"
foreach x [lsort -real [array names count]] {
  puts [format "x %7.1f  %5d" $x $count($x)]
}

# -----------------------------------------------------------------------------
# Units of the nets at chosen cuts
# -----------------------------------------------------------------------------

foreach cut $cuts {
  set groups [dict create]
  foreach span $spans {
    lassign $span low high group
    if {$low < $cut && $high > $cut} { dict incr groups $group }
  }
  set rows [lsort -integer -decreasing -index 1 [lmap {group number} $groups {list $group $number}]]
  puts "cut x $cut um"
  foreach row [lrange $rows 0 14] {
    puts [format "  %5d  %s" [lindex $row 1] [lindex $row 0]]
  }
}
