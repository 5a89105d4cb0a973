# =============================================================================
# macros.tcl    SRAM strips along the north and south edges
# =============================================================================

# The flow sources this file inside a procedure, so the values that the
# procedures below share are global.
global core_left core_right core_bottom core_top centre stream_gap spacing
global label_width label_height label_spacing pin_channel label_block

set block [ord::get_db_block]
set core  [$block getCoreArea]

set core_left   [ord::dbu_to_microns [$core xMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set centre      [expr {($core_left + $core_right) / 2}]

# Macro instances of one master, in the order of the indexes in their names.
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set key [join [lmap index [regexp -all -inline {\d+} [$inst getName]] {format %06d $index}] .]
      lappend found [list $key $inst]
    }
  }
  return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}

proc width_of {inst} {
  ord::dbu_to_microns [[$inst getMaster] getWidth]
}

proc height_of {inst} {
  ord::dbu_to_microns [[$inst getMaster] getHeight]
}

set field   [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set label   [macros_of RM_IHPSG13_1P_256x16_c2_bm_bist]
set hist    [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist]

if {[llength $field] != 8 || [llength $label] != 8 || [llength $hist] != 2} {
  utl::error FLW 910 "Expected 8 field, 8 label and 2 histogram macros."
}

# -----------------------------------------------------------------------------
# Spacing
# -----------------------------------------------------------------------------

set spacing       20.0
set label_spacing 20.0
set pin_channel   30.0
set stream_gap    $::env(STREAM_PIN_GAP)

# -----------------------------------------------------------------------------
# Label buffers: 2 x 2, the outer pair's pins facing a channel
# -----------------------------------------------------------------------------

set label_width  [width_of [lindex $label 0]]
set label_height [height_of [lindex $label 0]]
set label_block  [expr {2 * $label_width + $label_spacing}]

# Places one label buffer with its left edge at x. Inner is the pair next to
# the core; both pairs have their pins towards the core.
proc place_label_buffer {buffer x side} {
  global core_top core_bottom label_width label_height label_spacing pin_channel
  lassign $buffer inner_left inner_right outer_left outer_right
  set right [expr {$x + $label_width + $label_spacing}]
  if {$side eq "north"} {
    set outer_y [expr {$core_top - $label_height}]
    set inner_y [expr {$outer_y - $pin_channel - $label_height}]
    set orientation R0
  } else {
    set outer_y $core_bottom
    set inner_y [expr {$outer_y + $label_height + $pin_channel}]
    set orientation MX
  }
  place_macro -macro_name [$inner_left getName]  -location [list $x $inner_y]     -orientation $orientation
  place_macro -macro_name [$inner_right getName] -location [list $right $inner_y] -orientation $orientation
  place_macro -macro_name [$outer_left getName]  -location [list $x $outer_y]     -orientation $orientation
  place_macro -macro_name [$outer_right getName] -location [list $right $outer_y] -orientation $orientation
}

# Places one macro of a strip; north ones keep R0, south ones are mirrored so
# that their pins also face the core.
proc place_strip_macro {inst x side} {
  global core_top core_bottom
  if {$side eq "north"} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_top - [height_of $inst]}]] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation MX
  }
}

# Places a strip: the items left of the stream gap are packed westwards from
# it, the others eastwards. An item is a macro or a label buffer.
proc place_strip {side west east} {
  global centre stream_gap spacing core_left core_right label_block
  set x [expr {$centre - $stream_gap / 2}]
  foreach item [lreverse $west] {
    set width [expr {[llength $item] == 4 ? $label_block : [width_of $item]}]
    set x [expr {$x - $width}]
    if {[llength $item] == 4} {
      place_label_buffer $item $x $side
    } else {
      place_strip_macro $item $x $side
    }
    set x [expr {$x - $spacing}]
  }
  if {$x + $spacing < $core_left} {
    utl::error FLW 911 "The $side strip is wider than the core on the west side."
  }
  set x [expr {$centre + $stream_gap / 2}]
  foreach item $east {
    set width [expr {[llength $item] == 4 ? $label_block : [width_of $item]}]
    if {[llength $item] == 4} {
      place_label_buffer $item $x $side
    } else {
      place_strip_macro $item $x $side
    }
    set x [expr {$x + $width + $spacing}]
  }
  if {$x - $spacing > $core_right} {
    utl::error FLW 912 "The $side strip is wider than the core on the east side."
  }
}

# -----------------------------------------------------------------------------
# Strips
# -----------------------------------------------------------------------------

lassign $field field_0 field_1 field_2 field_3 field_4 field_5 field_6 field_7
lassign $hist hist_0 hist_1
set label_a [lrange $label 0 3]
set label_b [lrange $label 4 7]

place_strip north [list $field_0 $field_1 $hist_0] [list $label_a $field_2 $field_3]
place_strip south [list $field_4 $field_5 $label_b] [list $hist_1 $field_6 $field_7]

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# Each macro keeps a clear ring for pin access, and a band along its pin row
# is held to a low density so that hold delay cells find room there later.
set ring      5.0
set hold_band 40.0
set hold_density 40

foreach inst [concat $field $label $hist] {
  set box [$inst getBBox]
  set left   [ord::dbu_to_microns [$box xMin]]
  set right  [ord::dbu_to_microns [$box xMax]]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top    [ord::dbu_to_microns [$box yMax]]
  set pins_down [expr {[$inst getOrient] eq "R0"}]

  create_blockage -region [list [expr {max($core_left, $left - $ring)}] [expr {max($core_bottom, $bottom - $ring)}] \
                               [expr {min($core_right, $right + $ring)}] [expr {min($core_top, $top + $ring)}]]
  if {$pins_down} {
    set band [list $left [expr {$bottom - $ring - $hold_band}] $right [expr {$bottom - $ring}]]
  } else {
    set band [list $left [expr {$top + $ring}] $right [expr {$top + $ring + $hold_band}]]
  }
  create_blockage -region $band -max_density $hold_density
}
