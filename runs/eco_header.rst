.. ===========================================================================
.. eco_header.rst   Run record of the header ECO on release 1.1
.. ===========================================================================

=======================================
Header ECO on the routed release 1.1
=======================================

1 Change
========

Release 1.2 puts ``ERR_FRAME`` into bits 55:24 of the parameter header
(interface document, Parameter packet). The change was made as a functional
ECO on the routed and filled database of release 1.1, not by a new
synthesis and layout. Release 1.1 has no spare cells, so the ECO adds cells
in the base layers.

In release 1.1 those 32 header bits are zero, and each bit of the output
register ``u_output.s_data`` loads ``advance ? next_data : s_data``. The
patch keeps that logic and puts one AND-OR gate in front of each D pin:
``D = old_D | (header_load & counter_bit)``. ``header_load`` is high when
the output register takes the parameter beat of index 0. It is decoded from
the output unit's registers and from the existing complement of
``advance`` (``u_output._0002_``, checked by the stage to be driven from the
``s_ready`` buffer). No register is added, so the clock tree and the scan
chains are those of release 1.1.

2 Stage
=======

``make eco`` rebuilds release 1.1 from commit 52f2fac in
``build/release_1_1`` (``make release-1.1``), checks that its
``6_final.v`` and ``6_final.def`` match the release's checksums in
``eco/release_1_1.md5``, and runs ``eco/header_counters.tcl`` on its
``6_final.odb`` with 8 threads. The script writes ``6_1_fill.odb`` of the
variant ``eco``, and the flow's own final stages then write its netlist,
DEF, SPEF, reports and GDS. The stage takes about 40 s and the final stages
about 1.5 minutes.

The stage does the following, in order.

- Starts the router's incremental mode, adds the cells and connects them.
  A register output that already drives eight loads, the cells' limit, is
  read from a buffer on it that has room.
- Places each cell in the nearest run of fill and decap cells that is wide
  enough: the gates next to their flip-flops, each buffer among its eight
  gates and the decode among the output unit's registers. The fill cells
  under a new cell are removed and the sites left over get new fill cells.
  No other cell moves, and ``check_placement`` passes.
- Removes the metal fill, destroys the wires of every net whose pins
  changed (121 nets, 43 of them new) and routes them incrementally, then
  runs the detailed router (380 violations after its first pass, 0 after
  the sixth).
- Draws the metal fill again with ``flow/fill.json``.

The cells added are given in the following table. The gates lie between
x = 1819 and 1939 um and y = 287 and 393 um, beside the output register,
and the decode at about (1767, 321) um among the output unit's registers.

==================  ===============  =====  =========================================
Cell                Master           Count  Function
==================  ===============  =====  =========================================
eco_header_bit_N    sg13g2_a21o_1    32     next state of ``s_data[N]``, N = 24 to 55
eco_header_load_N   sg13g2_buf_2     4      ``header_load`` to eight gates each
eco_header_*        seven masters    7      ``header_load`` decode
==================  ===============  =====  =========================================

3 Equivalence
=============

The first version of the decode took only the start of a parameter packet.
The RTL also selects the header when a parameter packet is active at beat 0,
which never occurs, and the equivalence check of the routed netlist against
the changed RTL's synthesis ended INCONCLUSIVE, with the 32 D pins differing
in that state and the decode's NAND named as the suspect. The decode now
builds both terms (7 cells instead of 5), and both checks give EQUIVALENT:
the project's job against the reference synthesized from the changed RTL
(``make equivalence``), and the same job against ``synth/gme.v``.

4 Results
=========

The following table gives the figures of the ECO variant against release
1.1. The figures of the variant come from the build of commit e4d5d05 with
the tools commit 5534aa3, which ``make eco`` reproduces unchanged up to
a66cbb4.

=========================================  ================  ================
Figure                                     Release 1.1       ECO variant
=========================================  ================  ================
Cells added, removed, resized, moved       ---               43, 0, 0, 0
Nets rerouted (sign-off's frozen check)    ---               514
Fill and decap cells removed, added        ---               73, 43
Metal fill shapes                          582,616           582,123
Setup, slow corner, new paths, no fill     ---               +0.250 ns
Setup, slow corner, new paths, fill on VSS ---               +0.240 ns
Hold, fast corner, new paths               ---               +0.301 ns
Hold buffers                               ---               none
Setup, slow, func, fill on VSS             +0.1757 ns        +0.1757 ns
Hold, fast, func, fill on VSS              +0.0797 ns        +0.0763 ns
Clock skew, slow / typical / fast          0.448 / 0.276 /   0.448 / 0.276 /
                                           0.172 ns          0.172 ns
Router DRC                                 0                 0
=========================================  ================  ================

The new-path and fill figures are from ``make fill-timing`` on the variant.
The router changed the wires of 479 existing nets: the 78 whose pins
changed and 401 neighbours, among them 8 clock leaf nets. The fill changed
only inside the box from (1578, 229) to (2231, 611) um around the new
cells and wires. Sign-off's frozen check found no start cell moved or
removed, the same pins, pin order and outline, and the same clock tree.
The fill and decap cells are physical only, and the check does not compare
them.

The scan connections (``SCD``, ``SCE`` and ``Q`` of all 22,546 scan
flip-flops) are the same in both netlists, and ``make scan-shift`` shifts
all 16 chains of the variant's netlist. ``make check-route``, ``check-chains``,
``reset-x``, ``netlist-bist`` and ``clock-check`` pass on the variant.

5 Sign-off
==========

The whole sign-off run eco-record (commit 93bc88c's RTL with the ECO
stage of e4d5d05, ``--record -j 12``) ran on the variant while the bench
still held release 1.1's header checks. Every layout and logic check passed:
frozen, equiv, rtl, slack, ir, drc, lvs, routing and the rest, 26 checks.
bench, coverage, mutants and gatesim failed, because release 1.1's bench
expects zero header bits. With the new bench merged (4e3a18e), the run
eco-function (``--only lock,design,bench,coverage,mutants,gatesim
--record``) passed all six. A few lines of both::

   PASS  equiv        6 of 6 items passed, 537 s
   PASS  frozen       5 of 5 items passed, 1521 s
   PASS  rtl          7 of 7 items passed, 2457 s
   PASS  ir           2 of 2 items passed, 2479 s
   PASS  lvs          12 of 12 items passed, 3522 s
   PASS  drc          3 of 3 items passed, 3921 s
   figures: ... power_mw=316.39 period_ns=7.692 setup_slack_ns=0.1883 hold_slack_ns=0.07953 ...
   PASS  bench        16 of 16 items passed, 40 s
   PASS  coverage     3 of 3 items passed, 58 s
   PASS  mutants      2 of 2 items passed, 250 s
   PASS  gatesim      24 of 24 items passed, 402 s

============================================  ================  ================
Figure                                        release-1.1       eco-record
============================================  ================  ================
Setup, slow corner, every mode                +0.188 ns         +0.188 ns
Hold, fast corner, every mode                 +0.080 ns         +0.080 ns
Static IR drop, VDD and VSS                   1.48%, 1.37%      1.48%, 1.37%
Power on the virus window                     316.38 mW         316.39 mW
Cell area                                     2.68486 mm2       2.68539 mm2
Wire length                                   14.823 m          14.836 m
DRC main rules, LVS                           0, clean          0, clean
Coverage, lines and branches                  99.6%, 98.0%      99.6%, 98.0%
Mutants, all and control                      30/30, 18/20      30/30, 18/20
============================================  ================  ================

The recorded figures moved by less than 0.1%, and runs/signoff.csv holds
them (a66cbb4). The kit's density deck on the variant's GDS reported OPEN,
with only the listed M3.j and TM2.c marked, and ``make bench-long``
saturated both halves of ``ERR_FRAME`` at the ports on the RTL (34 million
cycles, 24 minutes).

6 Not rerun
===========

The kit's extra DRC rules were not run on the variant's GDS; they took over
four hours on release 1.1's (runs/extra_drc.rst). The ECO adds standard
cells and wires of the kit's main layers beside existing ones, which the
main rules check. The hand-off views are rebuilt by ``make views`` in the
release run.
