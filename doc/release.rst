.. ===========================================================================
.. release.rst   Releases of gme
.. ===========================================================================

==============================
Ischitella-GME releases
==============================

1 Release 1.2
=============

Release 1.2 of gme is commit a66cbb4. It changes the function: the header
beat of every parameter packet carries ``ERR_FRAME`` in bits 55:24
(interface document, Parameter packet; specification, Frame errors in the
parameter packet). The change was made as a functional ECO on the routed and
filled database of release 1.1, which ``make release-1.1`` rebuilds from its
own commit and checks against the release's netlist and DEF checksums. The
ECO stage (``eco/header_counters.tcl``) adds 43 cells in free sites beside
the output register, removes only the fill cells that they displace, routes
the nets that it touched and draws the metal fill again
(runs/eco_header.rst). The changed RTL was synthesized only as the
reference of equivalence.

The following table states what was frozen and what was rerun.

==================================  ==========================================
Item                                In release 1.2
==================================  ==========================================
Placement, pins, pin order,         frozen, judged by sign-off's frozen check
outline, clock tree                 against release 1.1's DEF: 0 changes
Scan chains                         unchanged, the scan pins of all 22,546
                                    flip-flops as in release 1.1
Netlist                             43 cells added, 0 removed, resized or
                                    moved; 514 nets rerouted
Equivalence, RTL check              rerun against the changed RTL's synthesis
                                    and the changed RTL: both pass
Timing, IR drop, DRC, LVS, density  rerun on the variant
Bench, coverage, mutants, gatesim   rerun with the new header checks
Extra DRC rules                     not rerun (runs/eco_header.rst)
==================================  ==========================================

Run eco-record, the whole sign-off run on the variant with ``--record``,
passed every check but the four function checks, which ran the bench of
release 1.1. With the new bench, run eco-function passed all six function
checks. The release run of commit a66cbb4 from a clean clone, release-1.2,
gave SIGNOFF PASS with 31 checks passed, ``frozen`` and ``record`` among
them (runs/release_1_2.rst), and the design is signed off.

2 Release 1.1
=============

Release 1.1 of gme is commit 52f2fac, and the design is signed off. It is
layout lay5 of release 1.0 with metal fill on Metal2 to TopMetal1
(runs/metal_fill.rst). A clean clone of that commit ran ``make signoff
SIGNOFF_FLAGS="--release -j 12"``, which built the layout to GDS, the views
and the project's checks and then ran the sign-off command's release run,
with the kit's density deck beside it. The run, release-1.1, gave SIGNOFF
PASS with 30 checks passed, the comparison with runs/signoff.csv among them
(runs/release_1_1.rst).

Release 1.0 is commit 9c6bddf, signed off in run release-1.0
(runs/release_1_0.rst), with the same routing and no fill. An earlier
release run, lay5-release, ended with SIGNOFF FAIL in drc only, because a
memory guard of the same session stopped the kit's wells deck with SIGTERM.
No marker was found, and the run was repeated as release-1.0.

3 Deliverables
==============

Every deliverable is built from committed files. None of the built files is
committed. The following table lists them and where each is built.

=====================================  ===================================  ==========================
Deliverable                            File                                 Built by
=====================================  ===================================  ==========================
GDS                                    ``build/views/gme.gds``              ``make views``
Netlist without supply pins            ``build/views/gme.v``                ``make views``
Netlist with supply pins               ``build/views/gme_pg.v``             ``make views``
Abstract (LEF)                         ``build/views/gme.lef``              ``make views``
Timing model, slow, typical, fast      ``build/views/gme_CORNER.lib``       ``make views``
Parasitics, slow, typical, fast        ``build/views/gme_CORNER.spef``      ``make views``
Constraints of the layout              ``build/views/gme.sdc``              ``make views``
Constraints by mode                    ``constraints/func.sdc``,            committed
                                       ``scan.sdc``, ``bist.sdc``
Power-virus IR map and grid changes    ``doc/power.rst``,                   sign-off's IR check and
                                       ``runs/power_grid.rst``              ``scripts/ir_map.py``
Integration notes                      ``doc/integration.rst``              committed
Sign-off record                        ``runs/signoff.csv``                 ``signoff run --record``
=====================================  ===================================  ==========================

``make signoff`` rebuilds release 1.1, runs the ECO stage, and builds the
views, the project's checks (chains, route, equivalence, reset, netlist
BIST, scan shift, clock tree, the fill's timing bound, the kit's density
deck and the long bench run) and the whole sign-off run of release 1.2.
``make views`` and the checks take the variant ``VARIANT`` (``eco``) of the
layout of ``RUN``, which is ``lanes_4`` by default. Release 1.1 itself is
rebuilt by ``make release-1.1`` in ``build/release_1_1``, and signed off
by running ``make signoff`` in a clean checkout of commit 52f2fac.

4 Status of release 1.1
=======================

The closed items, each with its figure and run, are given in the following
table.

============================================  ===============================  ==============
Item                                          Figure                           Run
============================================  ===============================  ==============
Setup, slow corner, every mode                +0.188 ns                        release-1.1
Hold, fast corner, every mode                 +0.080 ns                        release-1.1
Setup and hold with the fill on VSS           +0.176 ns, +0.080 ns             release-1.1
Static IR drop at the virus power             VDD 1.48%, VSS 1.37%             release-1.1
DRC, the kit's main rules, and LVS            0 markers, no fault              release-1.1
The kit's window density rules                no marker                        release-1.1
Clock skew and insertion, slow corner         0.448 ns, 2.548 ns               release-1.1
Scan shift, 16 chains, final netlist          22,546 flip-flops shift          release-1.1
Memory BIST, 18 macros, final netlist         passes                           release-1.1
Equivalence, final netlist to RTL             EQUIVALENT                       release-1.1
Frame latency, eight passes                   18,590 cycles                    release-1.1
Mutants, all and control                      30 of 30, 18 of 20               release-1.1
Coverage, lines and branches                  99.6%, 98.0%                     release-1.1
============================================  ===============================  ==============

The open items are given in the following table. None of them is a check
of the sign-off command, and each has a row in ``signoff/pending``.

============================================  ===============================  ==============
Item                                          Figure                           Run
============================================  ===============================  ==============
Overflow before detailed routing              241, 207 on Metal5               release-1.1
Slow-corner skew that follows the overflow    0.448 ns (limit 0.6 ns)          release-1.1
Global Metal3 density (kit's M3.j)            33.3% (kit's 35%)                release-1.1
Global TopMetal2 density (kit's TM2.c)        0%, TopMetal2 is the chip's      release-1.1
The kit's extra DRC rules                     4 M2.c1 inside the kit's SRAM    runs/extra_drc
============================================  ===============================  ==============

``make signoff`` from a clean checkout reproduces the README's table.
