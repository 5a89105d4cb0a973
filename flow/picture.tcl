# =============================================================================
# picture.tcl    Placement picture from the placed DEF
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
}
read_def $::env(DEF)

# The congestion picture marks the gcells that the flow's global route left
# over capacity, from its congestion report, on the placed cells.
set congestion [expr {[info exists ::env(CONGESTION)] && $::env(CONGESTION) ne ""}]
if {$congestion} {
  set overflow [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Congestion $::env(CONGESTION)]
}

# The spare picture highlights the spare clusters over the cells, general
# (spare_g) in cyan and control (spare_c) in red, with a legend under the
# die. Use a resolution of about 3 um a pixel, or the clusters of a few
# cells shrink to dots.
set spares [expr {[info exists ::env(SPARES)] && $::env(SPARES)}]
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die_left   [expr {[[$block getDieArea] xMin] / double($micron)}]
set die_bottom [expr {[[$block getDieArea] yMin] / double($micron)}]

# Cells and macros, without supply grid or regions, and signal wires only
# for the routed picture. The display controls need the viewer, which
# gui::show opens off screen.
set routed [expr {[info exists ::env(ROUTING)] && $::env(ROUTING)}]

gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Regions" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  if {$routed} {
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
  }
  if {$congestion} {
    gui::select_marker_category $overflow
  }
  if {$spares} {
    select -type Inst -name "spare_g*" -highlight 2
    select -type Inst -name "spare_c*" -highlight 4
    gui::add_label [expr {$die_left + 20}] [expr {$die_bottom - 8}] "general spares" "top left" cyan 10
    gui::add_label [expr {$die_left + 600}] [expr {$die_bottom - 8}] "control spares" "top left" red 10
  }
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 2.0}] $::env(PICTURE)
} false
