# =============================================================================
# scan_flops.tcl    Scan flip-flops in place of plain ones
# =============================================================================

# The swap runs on the floorplan, before the power grid exists, so that
# placement and its timing already see the scan cells. Synchronizer stages
# are swapped too, since every flip-flop is in a chain. Each scan input takes
# its own flip-flop's output until the chains are stitched after the first
# global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_masters {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [$block findNet scan_en]
set swapped 0

foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_masters $plain]} continue

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $connections Q]} {
    dict set connections Q [odb::dbNet_create $block ${name}_scan_q]
  }

  odb::dbInst_destroy $inst
  set master [$db findMaster [dict get $scan_masters $plain]]
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect [dict get $connections Q]
  incr swapped
}

utl::info FLW 901 "Scan flip-flops: $swapped swapped."
