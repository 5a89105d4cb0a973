# =============================================================================
# write_netlist.tcl    Netlist of a routed database, without physical cells
# =============================================================================

read_db $::env(DATABASE)

# Fill, decap, tap and antenna cells have no function, as in the flow's own
# final netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_ANTENNACELL CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
      continue
    }
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
