.. ===========================================================================
.. spare_layout.rst   Layout of release 1.3 with spare cells
.. ===========================================================================

=====================================
Layout of release 1.3 with spare cells
=====================================

1 Runs
======

Release 1.3 lays out the current RTL, which holds the header change of
release 1.2, from synthesis, with the spare-cell clusters of flow/README.rst
(section 8). Four layouts were built, each from a scratch checkout with the
same synthesized netlist, eight threads a stage.

==========  =======  ============================================  =====================================
Run         Commit   Change                                        Result
==========  =======  ============================================  =====================================
r13-base    3c27e28  release 1.2's scripts, current RTL            stopped after the tree: insertion
                                                                   3.072 ns at the slow corner
spare-1     460eb56  spare clusters                                stopped after the tree: insertion
                                                                   3.037 ns, skew 0.548 ns
spare-2     dd4fe35  macro branches tap drive-4 tree cells only    GDS; overflow 111, router DRC 0;
                                                                   frozen fails on 85 pins
spare-3     a06c76e  pins from release 1.2's pin table             GDS; overflow 16, router DRC 0;
                                                                   every check below passes
==========  =======  ============================================  =====================================

2 Insertion delay after the tree
================================

The layout checks the clock right after the tree, with placement wires,
against the specification's 3.0 ns, and r13-base and spare-1 stopped there.
The tree builder's own estimate for spare-1 was 2.555 to 2.645 ns, yet the
check read 2.683 to 3.037 ns. A database written between the tree builder
and the macro branches, and another after them, showed that the branches
caused the rise. The latest register, ``u_solver.select_minuend_q[4]``, is
fed through ``clkbuf_17_19_0_clk``, a ``buf_2`` that drove one load. The
branch of a macro was hung on it, with its wire to the macro's row, and
the arrival at the register moved from 2.756 to 3.036 ns::

   built:  clkbuf_17_19_0_clk  sg13g2_buf_2  fanout 1  arr 2.162
   hung:   clkbuf_17_19_0_clk  sg13g2_buf_2  fanout 2  arr 2.329

Two tries on spare-1's placement came first and were dropped. With
``-max_skew 0.3`` the tree builder balanced the registers to the clock gates
and built a tree 27 to 33 cells deep, and the check read 3.967 ns. Leaving
out the last step of the repair after the tree (``-skip_last_gasp``)
changed nothing, since the rise came before the repair. The branches now
tap only tree cells of drive 4 and up (dd4fe35). On the same placement the
check then read 2.923 ns and a skew of 0.433 ns.

3 Pins
======

Sign-off's frozen check compares the outline, the pins and their order with
release 1.2's DEF. On spare-2 it failed: the pin placer had moved 85 pins
within their regions, ``bist_mode`` by 16 um and the south handshake pins by
one or two tracks, and changed the order of 16. The pins are now placed from
``flow/pins.txt``, which ``scripts/pin_table.py`` wrote from release 1.2's
DEF (a06c76e), and the check passes. With the pins fixed from the start,
global placement also came out differently, and the global route ended with
an overflow of 16 (Metal5 4, TopMetal1 5, Metal3 5) where spare-2 had 111.
The layout that runs/overflow.rst left untried, full rail stacks where the
upright tracks are free with the Metal5 stripes kept out of the crowded
column, was not built into this spin. The power grid is release 1.2's.

4 Spare-3
=========

The following table compares spare-3 with release 1.1's layout, whose
routing release 1.2 kept.

=======================================  ===================  ===================
Figure                                   Release 1.1          spare-3
=======================================  ===================  ===================
Global-route overflow                    241 (Metal5 207)     16 (Metal5 4)
Router DRC                               0                    0
Clock insertion after the tree, slow     2.782 ns             2.750 ns
Skew / insertion after routing, slow     0.448 / 2.548 ns     0.342 / 2.371 ns
Skew / insertion after routing, typ      0.276 / 1.651 ns     0.221 / 1.558 ns
Skew / insertion after routing, fast     0.172 / 1.132 ns     0.141 / 1.093 ns
Setup / hold, func, fill to VSS          +0.176 / +0.076 ns   +0.180 / +0.095 ns
Utilization after routing                72.9%                73.3% (72.6% without
                                                              spares)
Global-route wire length                 ---                  16,517,800 um
=======================================  ===================  ===================

The project's checks passed on spare-3: the floorplan check with its spare
checks, on the placed and on the routed DEF, the route check, equivalence
of the routed netlist to the RTL (EQUIVALENT), both reset runs, memory BIST
on the routed netlist, scan shift of all 16 chains (22,546 flip-flops), the
clock check and the fill-timing bound. The spare checks read 177 clusters,
3,399 cells, every one fixed, tied and open, 330 spare flip-flops on the
clock tree and none in a chain. Release 1.2's change finds 40 ``a21o_1`` and
the rest of its cells within 200 um of the output register. The sign-off
record run's figures are in runs/signoff.csv and in section 5.

5 Sign-off record run
=====================

Run spare-record ran the sign-off command on spare-3 with ``--record`` and
``--only frozen,slack,electrical,structure,placement,routing,power,ir,
constrained,exceptions,size,record``, at eight threads. All eleven checks
passed, and the record wrote runs/signoff.csv. Its figures, against
release 1.2's, follow.

==========================  ===================  ===================
Figure                      Release 1.2          spare-record
==========================  ===================  ===================
Setup slack, sign-off       +0.188 ns            +0.217 ns
Hold slack, sign-off        +0.080 ns            +0.062 ns
Static IR drop, VDD         1.48%, 17.7 mV       1.50%, 18.0 mV
Static IR drop, VSS         1.37%, 16.4 mV       1.44%, 17.3 mV
Power on the virus window   316.39 mW            319.97 mW
Cell area                   2,685,390 um2        2,709,040 um2
Wire length                 14,836,100 um        13,689,400 um
Excepted endpoints          2,250                2,274
==========================  ===================  ===================

The power and drop include the spare cells, whose 330 flip-flops take the
clock. The run left out the function checks (the RTL is release 1.2's),
equivalence, DRC, LVS, antenna, clocks and the other project checks, which
the release run makes.

6 Density
=========

``make density`` ran the kit's density deck on spare-3's GDS apart from the
record run. Every window rule passed. Global Metal3 density is 34.46%
against the kit's 35% (33.3% on release 1.1) and
TopMetal2 has none, both listed in signoff/pending::

   PENDING M3.j: 1 marker(s)
   PENDING TM2.c: 1 marker(s)
   DENSITY OPEN: 9 rules in the report, 2 with markers, 0 failed
