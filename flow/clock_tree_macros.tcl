# =============================================================================
# clock_tree_macros.tcl    Macro clock pins off the tree while it is built
# =============================================================================

# The macros' clock pins must lead the registers near them, which a tree
# balanced over all sinks does not give. So they leave clk here, the tree is
# built over the registers alone, and clock_tree.tcl hangs each macro on a
# point of that tree ahead of its neighbours.

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
}

utl::info FLW 940 "Clock tree: [llength $::macro_clock_pins] macro clock pins taken off clk."
