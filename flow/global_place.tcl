# =============================================================================
# global_place.tcl    Regions, capture registers and scan chains
# =============================================================================

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

# The regions arrange the units in global placement only. The legalizer keeps
# every cell outside a region out of it, repair buffers included, so they go
# before repair and detailed placement; the cells stay where they were placed.
set block [ord::get_db_block]

foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}

# -----------------------------------------------------------------------------
# Capture registers
# -----------------------------------------------------------------------------

source $::env(CAPTURE_REGISTERS_TCL)

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# The chains are stitched in placement order here, by the script that
# SCAN_CHAINS_TCL names; without it the scan flip-flops keep their own output
# on their scan input.
if {[info exists ::env(SCAN_CHAINS_TCL)] && $::env(SCAN_CHAINS_TCL) ne ""} {
  source $::env(SCAN_CHAINS_TCL)
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# The clusters go in once the units have their place and the chains are
# stitched, so that no spare flip-flop joins a chain.
if {[info exists ::env(SPARE_CELLS_TCL)] && $::env(SPARE_CELLS_TCL) ne ""} {
  source $::env(SPARE_CELLS_TCL)
}
