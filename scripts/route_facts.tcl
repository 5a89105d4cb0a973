# =============================================================================
# route_facts.tcl    Facts of a routed database for the route check
# =============================================================================

# Every result is one line "FACT name value" or "FAULT name text", which
# check_route.py reads from the log.

# -----------------------------------------------------------------------------
# Corners and database
# -----------------------------------------------------------------------------

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}

read_db $::env(DATABASE)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
puts "FACT database $::env(DATABASE)"

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The flow reads the constraints again once the tree is built, and so does
# this session. Every warning between the two marks is a constraint that
# matches nothing or does nothing.
set ::clock_tree_built 1
puts "FACT constraints_begin $::env(SDC_FILE)"
source $::env(SDC_FILE)
puts "FACT constraints_end"

set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set grid [$tech getManufacturingGrid]
set die  [$block getDieArea]
set macros {}

foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  set name [$instance getName]
  set box  [$instance getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

  if {![$instance isPlaced]} {
    puts "FAULT macro $name is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "FAULT macro $name lies outside the die"
  }
  lassign [$instance getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "FAULT macro $name is off the manufacturing grid at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  }
}

foreach first $macros {
  foreach second $macros {
    lassign $first  name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if {[string compare $name_a $name_b] >= 0} {
      continue
    }
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      puts "FAULT macro $name_a overlaps $name_b"
    }
  }
}
puts "FACT macros [llength $macros]"

# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------

set supply_pins 0
foreach instance [$block getInsts] {
  foreach pin [$instance getITerms] {
    set kind [[$pin getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$pin getNet]
    if {$net eq "NULL" || $net eq ""} {
      puts "FAULT supply [$instance getName]/[[$pin getMTerm] getName] is on no net"
    } elseif {[$net getSigType] ne $kind} {
      puts "FAULT supply [$instance getName]/[[$pin getMTerm] getName] is on [$net getName]"
    }
  }
}
puts "FACT supply_pins $supply_pins"

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] == 0} {
    puts "FAULT supply net [$net getName] has no grid"
  }
}

# -----------------------------------------------------------------------------
# Signal routing
# -----------------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terminals < 2} {
    continue
  }
  if {[$net getWire] eq "NULL" || [$net getWire] eq ""} {
    puts "FAULT unrouted [$net getName] ($terminals pins)"
  } else {
    incr routed
  }
}
puts "FACT routed_nets $routed"

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

check_setup -unconstrained_endpoints
puts "FACT unconstrained_end"

# Extraction and timing follow in a session of their own, from this DEF
write_def $::env(DEF_FILE)
