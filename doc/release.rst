.. ===========================================================================
.. release.rst   Releases of gme
.. ===========================================================================

==============================
Ischitella-GME releases
==============================

1 Release 1.5
=============

Release 1.5 of gme is a new layout, from synthesis to GDS, of the RTL of
release 1.4 with one more change: at a packet boundary of the south stream
a waiting parameter or label packet goes ahead of a waiting status reply
when the packet before was a reply (doc/interface.rst, section 3.1), so
that reads on the north stream cannot hold a frame's packets past the
latency limit. The power virus drives the lanes' slope products and the
relabel penalty (doc/power.rst, section 1). The following table states what
changed against release 1.4.

==================================  ==========================================
Item                                In release 1.5
==================================  ==========================================
RTL and testbench                   unchanged in ``rtl/`` and ``tb/``; the
                                    changes are the patches in ``eco/`` on a
                                    copy, ``eco/output.patch`` added, and the
                                    bench run ``test=reads_behind``
``ID``                              revision 2 (0x474D4502), as release 1.4
Cases                               the virus case with four passes and
                                    ``LAMBDA`` = 0x55, and the case
                                    ``reads_behind``
Outline and pins                    release 1.2's (sign-off's frozen check)
Power grid                          release 1.3's scripts, unchanged
Placement, clock tree, routing,     new
fill, spare cells in use
==================================  ==========================================

Every mask changes, as for any new layout. A clean checkout ran ``make signoff`` and, after the
record run that sign-off takes alone, the release run of commit 2a92abe gave
``SIGNOFF PASS`` with 31 checks passed (runs/release_1_5.rst).

2 Release 1.4
=============

Release 1.4 of gme is the first metal-only change of release 1.3, made
from its spare cells. ``ID`` reads revision 2 (0x474D4502), and ``STATUS``
bits 5 to 7 are set while the abandoned-frame, stray-beat and dropped-write
counters are not zero (doc/interface.rst, section 5). Its layout is the
ECO stage's attempt 16 (runs/eco_release_1_4.rst), built by commit
0f3f082 and rebuilt the same by the later commits. The following table states what changed against release 1.3.

==================================  ==========================================
Item                                In release 1.4
==================================  ==========================================
RTL and testbench                   unchanged in ``rtl/`` and ``tb/``; the
                                    change is ``eco/rtl.patch``,
                                    ``eco/bench.patch`` and
                                    ``eco/reset.patch`` on a copy
Specification, model                revision 2 and the error flags, each with
                                    the release from which it holds
Cells, placement, base layers,      unchanged (sign-off's frozen check)
clock tree, pins, outline
Wires                               103 nets on Metal1 to Metal4 and Via1 to
                                    Via3; Via4 and above unchanged
Metal fill                          removed within 0.42 um of the new wires
                                    on Metal2 to Metal4 and drawn again,
                                    smaller, inside the removed outlines
Spare cells                         48 in use (doc/integration.rst, section 6)
==================================  ==========================================

The masks that release 1.4 changes are Metal1 to Metal4 and Via1 to Via3,
with the fill on Metal2 to Metal4. All others are release 1.3's. The ECO
stage, ``make eco``, rebuilds release 1.3 from this checkout and checks it
against ``releases/release_1_3.md5`` before it starts.

A clean checkout of 227a44f ran ``make signoff SIGNOFF_FLAGS="--release -j
10"``. It rebuilt release 1.3 and the ECO byte for byte, and the project's
checks passed (runs/eco_release_1_4.rst, section 4). After a fix to the
views' constraints (8b9eaf5) the same checkout ran the views, the density
deck, the long bench run and the whole sign-off, which gave ``SIGNOFF
FAIL``: 28 checks passed, among them slack (setup +0.216 ns, hold +0.062
ns), frozen, electrical, power, IR, DRC and LVS, and equiv, rtl and record
failed. Equiv and rtl failed on the dropped-write flag, which the layout
sets from its counter's enable and the patch set from the event itself.
The two differ only in a state that no run from reset reaches. The patch
now takes the enable (cd1f91f), and on the unchanged layout sign-off's
lock, design, bench, coverage, gatesim, equiv and rtl then passed.

Release 1.4 is not signed off. No whole release run was made after the
patch changed, and the kit's extra rules were not run on its GDS. Release
1.5 replaces it. Its ECO stage runs with ``make signoff`` at commit 50e78f5.

3 Release 1.3
=============

Release 1.3 of gme is a new base layout of the RTL of release 1.2, from
synthesis to GDS, with spare cells for later changes in the metal layers
alone. It is commit e02f8ec. The RTL is unchanged, so the header's frame
errors of release 1.2 are now in the synthesized netlist rather than in an
ECO patch. The following table states what changed against release 1.2.

==================================  ==========================================
Item                                In release 1.3
==================================  ==========================================
Outline and pins                    kept: every signal pin is placed from
                                    release 1.2's pin table, and sign-off's
                                    frozen check finds the pins, their order
                                    and the outline unchanged
Macro placement, power grid         unchanged scripts
Placement, clock tree, routing,     new; the macros' clock branches now tap
fill                                only tree cells of drive 4 and up
Netlist                             the current RTL's synthesis with scan,
                                    repair and 3,399 spare cells in 177
                                    clusters (flow/README.rst, section 8)
Scan chains                         16 chains of 1,409 or 1,410 flip-flops,
                                    restitched; the spare flip-flops are in
                                    none
==================================  ==========================================

Everything that sign-off judges was rerun on the new layout in the release
run, and the project's checks ran with it: the floorplan check with the
spare checks on the placed and routed DEF, equivalence of the routed
netlist to the RTL, the reset runs, memory BIST and scan shift on the final
netlist, the clock check, the fill-timing bound, the kit's density deck and
the long bench run. The extra DRC rules of the kit were not rerun
(runs/extra_drc.rst ran them on release 1.1's GDS). No metal-only change
has been made with the spare cells yet, so ``scripts/spare_cells.py`` and
the spare checks have been run only on layouts whose spares are all
unused.

A clean clone of e02f8ec ran ``make signoff SIGNOFF_FLAGS="--release -j
12"``, which rebuilt release 1.2 from its commit and matched its checksums,
laid out the RTL and ran the project's checks, the kit's density deck and
the long bench run. The release run release-1.3 gave SIGNOFF PASS with 31
checks passed, ``frozen`` and ``record`` among them (runs/release_1_3.rst),
and the design is signed off. Its final netlist and DEF are the same, file
for file, as those of layout run spare-3 and of the CI run beside it.

4 Release 1.2
=============

Release 1.2 of gme is commit a66cbb4. It changes the function: the header
beat of every parameter packet carries ``ERR_FRAME`` in bits 55:24
(interface document, Parameter packet; specification, Frame errors in the
parameter packet). The change was made as a functional ECO on the routed and
filled database of release 1.1, which ``make release-1.1`` rebuilds from its
own commit and checks against the release's netlist and DEF checksums. The
ECO stage (``eco/header_counters.tcl`` in that commit) adds 43 cells in free sites beside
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
them (runs/release_1_2.rst), and the design is signed off. ``make
release-1.2`` rebuilds it from its commit, with release 1.1 below it, and
checks its netlist and DEF against ``releases/release_1_2.md5``.

5 Release 1.1
=============

Release 1.1 of gme is commit 52f2fac, and the design is signed off. It is
layout lay5 of release 1.0 with metal fill on Metal2 to TopMetal1
(runs/metal_fill.rst). A clean clone of that commit ran ``make signoff
SIGNOFF_FLAGS="--release -j 12"``, which built the layout to GDS, the views
and the project's checks and then ran the sign-off command's release run,
with the kit's density deck beside it. The run, release-1.1, gave SIGNOFF
PASS with 30 checks passed, the comparison with runs/signoff.csv among them
(runs/release_1_1.rst). ``make release-1.1`` rebuilds it from its commit and
checks its netlist and DEF against ``releases/release_1_1.md5``.

Release 1.0 is commit 9c6bddf, signed off in run release-1.0
(runs/release_1_0.rst), with the same routing and no fill. An earlier
release run, lay5-release, ended with SIGNOFF FAIL in drc only, because a
memory guard of the same session stopped the kit's wells deck with SIGTERM.
No marker was found, and the run was repeated as release-1.0.

5 Deliverables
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

``make signoff`` rebuilds release 1.2 for the frozen check, lays out the
current RTL, and builds the views, the project's checks (floorplan and
spare cells, chains, route, equivalence, reset, netlist BIST, scan shift,
clock tree, the fill's timing bound, the kit's density deck and the long
bench run) and the whole sign-off run of release 1.3. ``make views`` and
the checks take the variant ``VARIANT`` (``base``) of the layout of
``RUN``, which is ``lanes_4`` by default. Releases 1.1 and 1.2 are rebuilt
by ``make release-1.1`` and ``make release-1.2`` under ``build/``, outside
CI.

6 Status of release 1.3
=======================

The closed items, each with its figure and run, are given in the following
table. Run spare-record is the sign-off record run on the same layout
(runs/spare_layout.rst), and spare-3 the layout run with the project's
checks.

============================================  ===============================  ==============
Item                                          Figure                           Run
============================================  ===============================  ==============
Setup, slow corner, every mode                +0.217 ns                        release-1.3
Hold, fast corner, every mode                 +0.062 ns                        release-1.3
Setup and hold with the fill on VSS           +0.180 ns, +0.095 ns             spare-3
Static IR drop at the virus power             VDD 1.50%, VSS 1.44%             release-1.3
Power on the virus window                     320.0 mW, spares 2.3 mW          spare-record
DRC, the kit's main rules, and LVS            0 markers, LVS clean                            release-1.3
The kit's window density rules                no marker                           release-1.3
Clock skew and insertion, slow corner         0.342 ns, 2.371 ns               spare-3
Scan shift, 16 chains, final netlist          22,546 flip-flops shift          spare-3
Memory BIST, 18 macros, final netlist         passes                           spare-3
Equivalence, final netlist to RTL             EQUIVALENT, spares included      spare-3
Pins, pin order and outline                   as release 1.2                   release-1.3
Spare cells                                   3,399 in 177 clusters, fixed,    spare-3
                                              tied, none in a chain
============================================  ===============================  ==============

The open items are given in the following table. None of them is a check
of the sign-off command, and each has a row in ``signoff/pending``.

============================================  ===============================  ==============
Item                                          Figure                           Run
============================================  ===============================  ==============
Overflow before detailed routing              16 (241 in release 1.1)          spare-3
Global Metal3 density (kit's M3.j)            34.5% (kit's 35%)                             release-1.3
Global TopMetal2 density (kit's TM2.c)        0%, TopMetal2 is the chip's      release-1.3
The kit's extra DRC rules                     4 M2.c1 inside the kit's SRAM,   runs/extra_drc
                                              on release 1.1's GDS
============================================  ===============================  ==============

The slow-corner skew, which followed the overflow and stood open at
0.448 ns on release 1.1, is 0.342 ns on release 1.3 with an overflow of 16,
and its row has left ``signoff/pending``. ``make signoff`` from a clean
checkout reproduces the README's table.
