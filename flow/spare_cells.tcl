# =============================================================================
# spare_cells.tcl    Spare-cell clusters for metal-only changes
# =============================================================================

# The clusters are placed after global placement, once the control units have
# a place, as fixed cells that the legalizer works around. Every input is
# tied low, which also holds each spare flip-flop in reset, and every output
# is left open. Combinational spares and tie cells are marked dont-touch. The
# flip-flops are not, because the tree builder must connect them: they sit on
# the clock tree so that a metal-only change can use them without a new clock
# buffer. flow/README.rst derives the contents and the spacing.

# The flow sources this file inside a procedure of its own, so everything
# below lives in a namespace, apart from the hook's local names.
namespace eval spare_cells {

foreach name {block db prefix reach control_reach macro_clear sample_step tie_fanout tie_master
              cluster_cells cluster_rows control_units site_width row_height pieces row_ys keep_outs
              shape_rows shape_width taken offsets clock_net clusters spare_count spare_area
              unit_offsets buckets} {
  variable $name
}

set block [ord::get_db_block]
set db    [ord::get_db]

set prefix        spare_
set reach         100.0
set control_reach 60.0
set macro_clear   45.0
set sample_step   10.0
set tie_fanout    8
set tie_master    sg13g2_tielo

# Cluster contents
set cluster_cells(general) {
  sg13g2_dfrbp_1  2
  sg13g2_mux2_1   1
  sg13g2_a21oi_1  1
  sg13g2_o21ai_1  1
  sg13g2_nand3_1  1
  sg13g2_nor3_1   1
  sg13g2_nand2_1  2
  sg13g2_nor2_1   2
  sg13g2_buf_2    2
  sg13g2_inv_2    2
}
set cluster_cells(control) {
  sg13g2_a21o_1   8
  sg13g2_mux2_1   2
  sg13g2_nand3b_1 1
  sg13g2_nor4_1   1
  sg13g2_nand2b_1 1
  sg13g2_nor3_1   1
  sg13g2_nor2_1   1
  sg13g2_buf_2    1
}
set cluster_rows(general) 2
set cluster_rows(control) 3

# Control clusters: four at the output register, two at each other unit's
# registers
set control_units {
  u_output.s_data 4
  u_input         2
  u_regs          2
  u_pass          2
  u_solver        2
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

# -----------------------------------------------------------------------------
# Rows and keep-outs
# -----------------------------------------------------------------------------

set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# Row pieces by their bottom edge, each {left right orient}
array set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend pieces([$box yMin]) [list [um [$box xMin]] [um [$box xMax]] [$row getOrient]]
}
set row_ys [lsort -integer [array names pieces]]

set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[um [$box xMin]] - $macro_clear}] [expr {[um [$box yMin]] - $macro_clear}] \
                          [expr {[um [$box xMax]] + $macro_clear}] [expr {[um [$box yMax]] + $macro_clear}]]
}

# -----------------------------------------------------------------------------
# Cluster shape
# -----------------------------------------------------------------------------

# Cells are packed into rows, widest first, each into the shortest row so
# far. Tie cells come last, one for every eight inputs.
proc cluster_shape {kind} {
  variable db
  variable cluster_cells
  variable cluster_rows
  variable tie_fanout
  variable tie_master
  set cells {}
  set inputs 0
  foreach {master count} $cluster_cells($kind) {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells $master
    }
    foreach mterm [[$db findMaster $master] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
        incr inputs $count
      }
    }
  }
  for {set index 0} {$index < ($inputs + $tie_fanout - 1) / $tie_fanout} {incr index} {
    lappend cells $tie_master
  }

  set rows [lrepeat $cluster_rows($kind) {}]
  set lengths [lrepeat $cluster_rows($kind) 0.0]
  set widest [lsort -decreasing -real -index 1 [lmap master $cells {
    list $master [ord::dbu_to_microns [[$db findMaster $master] getWidth]]
  }]]
  foreach item $widest {
    lassign $item master width
    set shortest 0
    for {set row 1} {$row < [llength $rows]} {incr row} {
      if {[lindex $lengths $row] < [lindex $lengths $shortest]} {
        set shortest $row
      }
    }
    lset rows $shortest [concat [lindex $rows $shortest] [list $master]]
    lset lengths $shortest [expr {[lindex $lengths $shortest] + $width}]
  }
  return [list $rows [tcl::mathfunc::max {*}$lengths]]
}

foreach kind {general control} {
  lassign [cluster_shape $kind] shape_rows($kind) shape_width($kind)
}

# -----------------------------------------------------------------------------
# Legal spots
# -----------------------------------------------------------------------------

set taken {}

proc overlaps {box boxes} {
  lassign $box left bottom right top
  foreach other $boxes {
    lassign $other other_left other_bottom other_right other_top
    if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
      return 1
    }
  }
  return 0
}

# A spot is the index of the cluster's lowest row and a left edge on the
# site grid. Each of its rows must hold the whole width in one piece.
proc spot_is_legal {row_index left width rows} {
  variable row_ys
  variable pieces
  variable keep_outs
  variable taken
  variable row_height
  if {$row_index < 0 || $row_index + $rows > [llength $row_ys]} {
    return 0
  }
  set bottom [um [lindex $row_ys $row_index]]
  for {set row 0} {$row < $rows} {incr row} {
    set y [lindex $row_ys [expr {$row_index + $row}]]
    if {abs([um $y] - ($bottom + $row * $row_height)) > 0.001} {
      return 0
    }
    set held 0
    foreach piece $pieces($y) {
      lassign $piece piece_left piece_right
      if {$left >= $piece_left && $left + $width <= $piece_right} {
        set held 1
        break
      }
    }
    if {!$held} {
      return 0
    }
  }
  set box [list $left $bottom [expr {$left + $width}] [expr {$bottom + $rows * $row_height}]]
  if {[overlaps $box $keep_outs] || [overlaps $box $taken]} {
    return 0
  }
  return 1
}

# The legal spot whose centre lies nearest the target. Offsets of up to 80
# rows either way and 200 um are tried in order of distance.
set offsets {}
for {set row_step -80} {$row_step <= 80} {incr row_step} {
  for {set sites -415} {$sites <= 415} {incr sites 5} {
    set x_step [expr {$sites * $site_width}]
    lappend offsets [list $row_step $x_step [expr {hypot($x_step, $row_step * $row_height)}]]
  }
}
set offsets [lsort -real -index 2 $offsets]

proc nearest_spot {x y kind} {
  variable row_ys
  variable row_height
  variable site_width
  variable shape_rows
  variable shape_width
  variable offsets
  set rows  [llength $shape_rows($kind)]
  set width [expr {ceil($shape_width($kind) / $site_width) * $site_width}]
  set origin [um [[[ord::get_db_block] getCoreArea] xMin]]
  set first_y [um [lindex $row_ys 0]]
  set centre_row [expr {int(round(($y - $first_y) / $row_height - $rows / 2.0))}]
  set centre_left [expr {$origin + round(($x - $width / 2 - $origin) / $site_width) * $site_width}]

  foreach offset $offsets {
    lassign $offset row_step x_step
    set row_index [expr {$centre_row + $row_step}]
    set left [expr {$centre_left + $x_step}]
    if {[spot_is_legal $row_index $left $width $rows]} {
      return [list $row_index $left $width]
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Cluster creation
# -----------------------------------------------------------------------------

# Spare flip-flops share the clock net of the output register.
set output_register ""
foreach inst [$block getInsts] {
  if {[string match {u_output.s_data*} [plain_name $inst]] && [$inst findITerm CLK] ne "NULL"} {
    set output_register $inst
    break
  }
}
set clock_net [[$output_register findITerm CLK] getNet]
if {[$clock_net getBTerms] eq "" || [[lindex [$clock_net getBTerms] 0] getName] ne "clk"} {
  utl::error FLW 941 "The output register's clock net [$clock_net getName] is not the clk port's."
}

set clusters {}
set spare_count 0
set spare_area 0.0

proc make_cluster {kind spot} {
  variable block
  variable db
  variable prefix
  variable shape_rows
  variable taken
  variable clusters
  variable clock_net
  variable tie_fanout
  variable tie_master
  variable row_ys
  variable row_height
  variable spare_count
  variable spare_area
  variable pieces
  lassign $spot row_index left width
  set number [llength $clusters]
  set name [format "%s%s%03d" $prefix [string index $kind 0] $number]

  set inputs {}
  set ties {}
  set untouched {}
  set row 0
  foreach masters [lindex $shape_rows($kind)] {
    set y [lindex $row_ys [expr {$row_index + $row}]]
    set orient [lindex [lindex $pieces($y) 0] 2]
    set x [ord::microns_to_dbu $left]
    foreach master_name $masters {
      set master [$db findMaster $master_name]
      set index 0
      while {[$block findInst ${name}_[string range $master_name 7 end]_$index] ne "NULL"} {
        incr index
      }
      set inst [odb::dbInst_create $block $master ${name}_[string range $master_name 7 end]_$index]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      set x [expr {$x + [$master getWidth]}]
      incr spare_count
      set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]

      if {$master_name eq $tie_master} {
        lappend ties $inst
        continue
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        [$inst findITerm CLK] connect $clock_net
      } else {
        lappend untouched $inst
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
          lappend inputs $iterm
        }
      }
    }
    incr row
  }

  # Eight inputs to a tie cell, in placement order
  set tie_index 0
  foreach tie $ties {
    set net [odb::dbNet_create $block ${name}_tie_$tie_index]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$tie_index * $tie_fanout}] [expr {($tie_index + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    incr tie_index
  }
  foreach inst [concat $ties $untouched] {
    $inst setDoNotTouch 1
  }

  set bottom [um [lindex $row_ys $row_index]]
  set box [list $left $bottom [expr {$left + $width}] [expr {$bottom + [llength [lindex $shape_rows($kind)]] * $row_height}]]
  lappend taken $box
  lappend clusters [list $name $kind $box]
}

proc place_cluster {kind x y} {
  set spot [nearest_spot $x $y $kind]
  if {$spot eq ""} {
    utl::error FLW 942 [format "No legal spot for a %s cluster near %.1f %.1f um." $kind $x $y]
  }
  make_cluster $kind $spot
}

# -----------------------------------------------------------------------------
# Control clusters
# -----------------------------------------------------------------------------

# Each unit's clusters go either side of its registers' centre.
set unit_offsets(4) {{-1 -1} {1 -1} {-1 1} {1 1}}
set unit_offsets(2) {{-1 0} {1 0}}

foreach {unit count} $control_units {
  set sum_x 0.0
  set sum_y 0.0
  set registers 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {![string match ${unit}* [plain_name $inst]]} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [um [$box xMin]]}]
    set sum_y [expr {$sum_y + [um [$box yMin]]}]
    incr registers
  }
  if {$registers == 0} {
    utl::error FLW 943 "No registers found for the control unit $unit."
  }
  set centre_x [expr {$sum_x / $registers}]
  set centre_y [expr {$sum_y / $registers}]
  foreach offset $unit_offsets($count) {
    lassign $offset step_x step_y
    place_cluster control [expr {$centre_x + $step_x * $control_reach}] [expr {$centre_y + $step_y * $control_reach / 2}]
  }
  utl::info FLW 944 [format "Spare control clusters: %d at %s, registers' centre %.0f %.0f um." \
                       $count $unit $centre_x $centre_y]
}

# -----------------------------------------------------------------------------
# General clusters
# -----------------------------------------------------------------------------

# A hexagonal pattern of pitch sqrt(3) * reach puts every point within reach
# of a cluster centre. Points in a keep-out move to the nearest legal spot,
# and every sample of row area still out of reach then gets a cluster of its
# own.
set core [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_right  [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top    [um [$core yMax]]

set pitch_x [expr {sqrt(3.0) * $reach}]
set pitch_y [expr {1.5 * $reach}]
set lattice_rows [expr {int(ceil(($core_top - $core_bottom) / $pitch_y))}]
set lattice_y0   [expr {$core_bottom + (($core_top - $core_bottom) - ($lattice_rows - 1) * $pitch_y) / 2}]

proc reachable {x y} {
  variable keep_outs
  foreach box $keep_outs {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 0
    }
  }
  return 1
}

for {set lattice_row 0} {$lattice_row < $lattice_rows} {incr lattice_row} {
  set y [expr {$lattice_y0 + $lattice_row * $pitch_y}]
  set x [expr {$core_left + ($lattice_row % 2 ? $pitch_x : $pitch_x / 2)}]
  for {} {$x < $core_right} {set x [expr {$x + $pitch_x}]} {
    if {![reachable $x $y]} continue
    place_cluster general $x $y
  }
}

# Samples of the row area, every third row and every sample_step
set samples {}
for {set index 1} {$index < [llength $row_ys]} {incr index 3} {
  set y [lindex $row_ys $index]
  foreach piece $pieces($y) {
    lassign $piece left right
    for {set x [expr {$left + $sample_step / 2}]} {$x < $right} {set x [expr {$x + $sample_step}]} {
      lappend samples [list $x [um $y]]
    }
  }
}

# General clusters by 100 um buckets of their centre
set buckets [dict create]
proc bucket_key {x y} {
  return [expr {int(floor($x / 100.0))}],[expr {int(floor($y / 100.0))}]
}

proc distance_to_general {x y} {
  variable buckets
  set nearest 1e9
  set bucket_x [expr {int(floor($x / 100.0))}]
  set bucket_y [expr {int(floor($y / 100.0))}]
  for {set step_x -2} {$step_x <= 2} {incr step_x} {
    for {set step_y -2} {$step_y <= 2} {incr step_y} {
      set key [expr {$bucket_x + $step_x}],[expr {$bucket_y + $step_y}]
      if {![dict exists $buckets $key]} continue
      foreach box [dict get $buckets $key] {
        lassign $box left bottom right top
        set dx [expr {max(0.0, max($left - $x, $x - $right))}]
        set dy [expr {max(0.0, max($bottom - $y, $y - $top))}]
        set nearest [expr {min($nearest, hypot($dx, $dy))}]
      }
    }
  }
  if {$nearest < 1e9} {
    return $nearest
  }
  dict for {key boxes} $buckets {
    foreach box $boxes {
      lassign $box left bottom right top
      set dx [expr {max(0.0, max($left - $x, $x - $right))}]
      set dy [expr {max(0.0, max($bottom - $y, $y - $top))}]
      set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
  }
  return $nearest
}

foreach cluster $clusters {
  lassign $cluster name kind box
  if {$kind ne "general"} continue
  lassign $box left bottom right top
  dict lappend buckets [bucket_key [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]] $box
}

# Only samples outside the keep-outs call for a cluster of their own. The
# farthest sample is then taken over the whole row area.
set added 0
foreach sample $samples {
  lassign $sample x y
  if {![reachable $x $y] || [distance_to_general $x $y] <= $reach} continue
  place_cluster general $x $y
  lassign [lindex $clusters end 2] left bottom right top
  dict lappend buckets [bucket_key [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]] [list $left $bottom $right $top]
  incr added
}

set farthest 0.0
set farthest_point {}
foreach sample $samples {
  set distance [distance_to_general {*}$sample]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_point $sample
  }
}

global_connect

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/spare_cells.rpt w]
puts $report [format "%-10s %-8s %9s %9s %9s %9s" cluster kind left bottom right top]
foreach cluster $clusters {
  lassign $cluster name kind box
  puts $report [format "%-10s %-8s %9.2f %9.2f %9.2f %9.2f" $name $kind {*}$box]
}
close $report

utl::info FLW 945 [format "Spare cells: %d clusters, %d cells, %.0f um2; %d general clusters added for reach." \
                     [llength $clusters] $spare_count $spare_area $added]
utl::info FLW 946 [format "Farthest row sample from a general cluster: %.1f um, at %.1f %.1f um." \
                     $farthest {*}$farthest_point]

}
