# =============================================================================
# eco_fill.tcl    Fill cleared around the ECO's new wires
# =============================================================================

source [file join [file dirname [info script]] eco_views.tcl]
read_def $::env(SPLICED_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Shapes of the new wires
# -----------------------------------------------------------------------------

# The fill rules keep fill 0.42 um from other metal, so every new shape is
# grown by that much and binned on a 10 um grid.
set spacing [expr {round(0.42 * $dbu)}]
set bin     [expr {10 * $dbu}]
set shapes  [dict create]

proc add_shape {layer x1 y1 x2 y2} {
  set x1 [expr {$x1 - $::spacing}]
  set y1 [expr {$y1 - $::spacing}]
  set x2 [expr {$x2 + $::spacing}]
  set y2 [expr {$y2 + $::spacing}]
  for {set column [expr {$x1 / $::bin}]} {$column <= $x2 / $::bin} {incr column} {
    for {set row [expr {$y1 / $::bin}]} {$row <= $y2 / $::bin} {incr row} {
      dict lappend ::shapes "$layer $column $row" [list $x1 $y1 $x2 $y2]
    }
  }
}

set file [open $::env(ECO_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file

set shape    [odb::new_dbShape]
set iterator [odb::new_dbWireShapeItr]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO net $name is not in $::env(SPLICED_DEF)"
  }
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "ECO net $name has no wires in $::env(SPLICED_DEF)"
    }
    continue
  }
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        add_shape [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
      }
    } else {
      set box [$shape getBox]
      add_shape [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

set removed [dict create]
set cleared {}
set kept 0
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  set rect  [$fill getRect]
  set x1 [$rect xMin]
  set y1 [$rect yMin]
  set x2 [$rect xMax]
  set y2 [$rect yMax]
  set clash 0
  for {set column [expr {$x1 / $bin}]} {$column <= $x2 / $bin && !$clash} {incr column} {
    for {set row [expr {$y1 / $bin}]} {$row <= $y2 / $bin && !$clash} {incr row} {
      if {![dict exists $shapes "$layer $column $row"]} {
        continue
      }
      foreach grown [dict get $shapes "$layer $column $row"] {
        lassign $grown left bottom right top
        if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
          set clash 1
          break
        }
      }
    }
  }
  if {$clash} {
    if {[lsearch {Metal2 Metal3 Metal4} $layer] < 0} {
      error "fill on $layer lies in the way of the ECO's wires"
    }
    dict incr removed $layer
    lappend cleared [list $layer $x1 $y1 $x2 $y2]
    odb::dbFill_destroy $fill
  } else {
    incr kept
  }
}
puts "fill removed: [dict get [dict merge {Metal2 0 Metal3 0 Metal4 0} $removed]], kept $kept"

# -----------------------------------------------------------------------------
# Fill redrawn
# -----------------------------------------------------------------------------

# Smaller fill is drawn inside the outline of each removed shape, in the
# sizes of flow/fill.json, largest first, wherever it keeps 0.42 um from the
# new wires and from the fill drawn here. Inside the old outline it keeps
# its distance from all other metal too, as the old shape did.
set file  [open [file join [file dirname [info script]] fill.json]]
set rules [read $file]
close $file
set step  [expr {round(0.25 * $dbu)}]
set drawn [dict create]
set tech  [ord::get_db_tech]

proc clashes {layer x1 y1 x2 y2} {
  for {set column [expr {$x1 / $::bin}]} {$column <= $x2 / $::bin} {incr column} {
    for {set row [expr {$y1 / $::bin}]} {$row <= $y2 / $::bin} {incr row} {
      foreach table {::shapes ::drawn_grown} {
        if {![dict exists [set $table] "$layer $column $row"]} {
          continue
        }
        foreach grown [dict get [set $table] "$layer $column $row"] {
          lassign $grown left bottom right top
          if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

set drawn_grown [dict create]
foreach shape $cleared {
  lassign $shape layer left bottom right top
  if {![regexp "\"$layer\": \{\[^\}\]*\"non-opc\": \{(\[^\}\]*)\}" $rules -> sizes]
      || ![regexp {"width":\s*\[([^\]]*)\]} $sizes -> widths]
      || ![regexp {"height":\s*\[([^\]]*)\]} $sizes -> heights]} {
    error "no fill sizes for $layer in fill.json"
  }
  set layer_object [$tech findLayer $layer]
  foreach width [split [string map {" " ""} $widths] ,] height [split [string map {" " ""} $heights] ,] {
    set width  [expr {round($width * $dbu)}]
    set height [expr {round($height * $dbu)}]
    for {set y $bottom} {$y + $height <= $top} {incr y $step} {
      for {set x $left} {$x + $width <= $right} {incr x $step} {
        if {[clashes $layer $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
          continue
        }
        odb::dbFill_create $block 0 0 $layer_object $x $y [expr {$x + $width}] [expr {$y + $height}]
        dict incr drawn $layer
        set x1 [expr {$x - $spacing}]
        set y1 [expr {$y - $spacing}]
        set x2 [expr {$x + $width + $spacing}]
        set y2 [expr {$y + $height + $spacing}]
        for {set column [expr {$x1 / $bin}]} {$column <= $x2 / $bin} {incr column} {
          for {set row [expr {$y1 / $bin}]} {$row <= $y2 / $bin} {incr row} {
            dict lappend drawn_grown "$layer $column $row" [list $x1 $y1 $x2 $y2]
          }
        }
      }
    }
  }
}
puts "fill drawn: [dict get [dict merge {Metal2 0 Metal3 0 Metal4 0} $drawn]]"

write_db $::env(FILLED_DATABASE)
