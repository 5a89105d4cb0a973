# =============================================================================
# power_grid.tcl    Supply grid on Metal1, Metal5 and TopMetal1
# =============================================================================

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# TopMetal2 belongs to the chip. Its straps come down onto the TopMetal1
# stripes at five taps on the long centre line.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_x     [ord::dbu_to_microns [$core xMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set die_width  [ord::dbu_to_microns [[$block getDieArea] dx]]
set pitch      75.6

# Each tap takes 53 mA into one stripe, which a 4 um stripe spreads only
# through its own length. The stripe under each tap is therefore 16 um wide
# over the full height. It is defined ahead of the regular stripes, which
# then leave its place to it.
foreach fraction {0.1 0.3 0.5 0.7 0.9} {
  foreach {net phase} {VSS 18.9 VDD 56.7} {
    set column [expr {round(($fraction * $die_width - $core_x - $phase) / $pitch)}]
    add_pdn_stripe -grid core -layer TopMetal1 -width 16.0 -pitch $pitch \
      -offset [expr {$phase + $column * $pitch}] -number_of_straps 1 -nets $net
  }
}

add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch $pitch -offset 18.9

# Midway between taps, where the lanes are, every TopMetal1 gap gets one more
# pair of stripes.
foreach {from to} {0.1 0.3 0.3 0.5 0.5 0.7 0.7 0.9} {
  set start [expr {($from + 0.04) * $core_width}]
  set end   [expr {($to - 0.04) * $core_width}]
  set first [expr {ceil(($start - 18.9) / $pitch) * $pitch + 18.9 + $pitch / 4}]
  set count [expr {int(($end - $first) / $pitch) + 1}]
  add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch $pitch -offset $first -number_of_straps $count
}

# Each stack from a rail to TopMetal1 blocks the upright Metal2 and Metal4
# tracks across its width at every row. Two cuts a layer instead of the ten
# or more that fit under a stripe free most of each stripe's column for
# routing, at about 7 mV more drop (doc/power.rst).
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# -----------------------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------------------

# The macros' supply pins run upright on Metal4, VDD! in the part next to the
# pin row and VDDARRAY! over the array, so Metal5 stripes at a short pitch
# cross both.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo {5 5 5 5}

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.12 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# -----------------------------------------------------------------------------
# Metal5 stripes over the core
# -----------------------------------------------------------------------------

# The rails and the Metal5 stripes run the same way and never join, and the
# grid builder's check of the rails fails when one grid holds both. So the
# Metal5 stripes are a second grid on the wires built above; the flow's own
# pdngen call builds it.
pdngen -reset
define_pdn_grid -existing
define_pdn_grid -name metal5 -voltage_domains CORE

# The wires built above block the second grid, whatever their net. A stripe
# that covers a rail meets that rail's via stack under every TopMetal1 stripe
# and is cut there, so each stripe is centred midway between two rails.
# The pitch of 60.48 um puts a stripe every 30.24 um, VDD and VSS in turn.
# Twice as many stripes quadrupled the global router's overflow in the lanes.
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

add_pdn_stripe -grid metal5 -layer Metal5 -width 2.0 -pitch 60.48 -offset [expr {1.5 * $row_height}]
add_pdn_connect -grid metal5 -layers {Metal5 TopMetal1}
