.. ===========================================================================
.. l4_route_1.rst   First full-size layout through routing
.. ===========================================================================

=====================
Run l4-route-1
=====================

The RTL at four lanes was taken from synthesis through placement, clock tree,
routing and GDS with ``make finish defs picture`` on 8 threads, in 17 minutes
of wall time. Scan flip-flops were swapped in after the floorplan, and the
chains were not yet stitched. The floorplan check and the sign-off command's
early check ran on the placed DEF.

Results
=======

The figures of each stage are given in the following table.

=====================  =============  =============  ============
Stage                  Setup WNS      Hold WNS       Note
=====================  =============  =============  ============
Synthesis estimate     -0.85 ns       ---            lane sums
Placement              +0.185 ns      ---            TNS 0
Routed, extracted      +0.031 ns      +0.083 ns      TNS 0
=====================  =============  =============  ============

The worst placed paths are the macros' read paths, as the timing budget of
the specification expects::

    g_hist[0].u_hist_ram.a_rdata[5]     slack +0.185   (A_DOUT of the two-port macro)
    g_field[6].u_field.rdata[18]        slack +0.323
    g_field[3] A_BIST_DIN[63]           slack +0.329

Detailed routing left no violation and no antenna violation. Global routing
ended with a total overflow of 706, which detailed routing resolved. The
placed utilization is 69.7% and the routed one 71.5% of the core, from the
62.0% at which the core was sized, because of scan flip-flops, repair
buffers and the clock tree.

The early check passed lock, sdc, constrained and exceptions in all three
modes (SIGNOFF PARTIAL, nothing failed).

What failed or was not checked
==============================

The floorplan check failed on one item: 12 flip-flops were left as plain
flip-flops by the scan swap. The clock tree is the stock one, not the
planned trunk, and skew was measured only by the flow over registers (0.45
ns after the tree); the project's own skew script did not exist yet. No IR
analysis, DRC deck or LVS ran in this run.
