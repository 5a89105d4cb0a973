# =============================================================================
# eco_route.tcl    Routing of the ECO's nets over the held layout
# =============================================================================

source [file join [file dirname [info script]] eco_views.tcl]
read_def $::env(PATCHED_DEF)

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Held nets
# -----------------------------------------------------------------------------

# The router reroutes or moves any regular net that it sees, so every net
# outside the change becomes special here, with its wires copied shape for
# shape into special wires. The router then treats them as fixed metal, and
# only the changed nets are routed. This session is a scratch copy: only the
# changed nets' wiring leaves it.
set eco_nets [dict create]
set file [open $::env(ECO_NETS)]
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO net $name is not in $::env(PATCHED_DEF)"
  }
  if {[$net getWire] ne "NULL"} {
    error "ECO net $name still has wires"
  }
  dict set eco_nets $name 1
}
close $file

set shape    [odb::new_dbShape]
set iterator [odb::new_dbWireShapeItr]
set held 0
set held_shapes 0
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $eco_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$shape getViaXY]
        odb::dbSBox_create $special_wire $via [lindex $point 0] [lindex $point 1] NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special_wire [$shape getTechLayer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "held [expr {$held}] nets with $held_shapes shapes; routing [dict size $eco_nets] nets"

# Metal fill covers the spares' open outputs on Metal2, so the router would
# find no access to them. Fill leaves this session; the next step clears
# the fill that the new wires need and keeps the rest.
set fills 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fills
}
puts "removed $fills fill shapes from the scratch copy"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# The change keeps to Metal1 to Metal4, so that Metal5, TopMetal1 and their
# vias keep release 1.3's masks. Wires run on Metal2 to Metal4, since new
# wires on Metal1 among the cells left shorts. A spare whose output has no
# way up under the held wiring stops the router, and the stage then tries
# again without it.
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter 64 -verbose 1

# Only the changed nets leave this session. The copied wires of the held
# nets go first, since DEF can't hold the odd-width patches among them.
foreach net $held_nets {
  foreach special_wire [$net getSWires] {
    odb::dbSWire_destroy $special_wire
  }
}
write_def $::env(ROUTED_DEF)
