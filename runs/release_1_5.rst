.. ===========================================================================
.. release_1_5.rst   Release 1.5: south-stream turns and a live virus
.. ===========================================================================

=====================================
Release 1.5
=====================================

1 Cause
=======

Two faults of release 1.4 needed the layout to change.

- With configuration reads back to back behind a frame's last vector beat
  and ``s_ready`` high, the south stream sent only status replies until the
  reads stopped. The beat selection of ``gme_output.sv`` put a waiting
  reply ahead of a waiting parameter or label packet at every packet
  boundary, and with a read every cycle a reply was always waiting. The
  frame latency went over the specification's 20,000 cycles.
- The power virus held every layer slope at zero (host layers of the form
  16 vx, 0, 0, 16 vy, 0, 0, ``LAMBDA`` = 0), so the lanes' slope products,
  their 1,472 registers and the relabel penalty did not toggle inside the
  power window.

The second needed the drop judged again on a layout, and a grid change
if it went over the limit. A metal-only change on release 1.4 holds the
layers from Via4 up, where the grid's stripes lie, so release 1.5 is a new
layout of the patched RTL from synthesis to GDS, with the outline and pins
of release 1.2, which carries both fixes.

2 Fixes
=======

``eco/output.patch`` adds a flag that is set when a status reply starts and
cleared when a parameter or label packet starts. While it is set, a waiting
parameter or label packet takes the boundary, so a packet is passed by one
reply at most and a lone reply still goes first. The interface document
(South stream, Transfer) gives the rule.

The new bench run ``test=reads_behind`` sends a frame and 24,000 reads of
``ID`` from the edge after its last beat, with ``s_ready`` high, and fails
when the frame latency exceeds 20,000 cycles (doc/verification.rst,
section 7.1). Run reads-behind-1.4 made it on release 1.4's RTL, the copy
without ``eco/output.patch``, and reads-behind-fix on the patched copy, each
with ``signoff run signoff/gme_eco.toml --only lock,design,bench -j 4``.

============================  ==================  ==================
Figure                        reads-behind-1.4    reads-behind-fix
============================  ==================  ==================
Frame latency                 24,012 cycles       17,934 cycles
Bench runs passed             11 of 12            12 of 12
============================  ==================  ==================

The failing run printed::

   frame latency 24012 cycles with reads behind the frame, limit 20000
   the reads ended at edge 28618 with 0 of 256 label beats taken

The virus case now loads four layers whose predictions sweep from one
field word to its inverse across the frame, with ``PASSES`` = 4 and
``LAMBDA`` = 0x55 (doc/power.rst, section 1). Every slope is non-zero in the
host models and in every refit, every block stays an inlier and the labels
change between most raster neighbours, which the case generator asserts.
The run ``make virus-toggles`` counts 0.306 toggles per bit and cycle on the
products ``a1 xc`` and ``b1 xc`` inside the window, against none before.

3 Layout
========

Layout new1 laid out the patched RTL of commit 8f4632d with the scripts of
release 1.3, unchanged, in 8 min 32 s on eight threads. The flow's figures
and sign-off's timing (``--only slack,electrical``, run new1-quick) are
given in the following table against release 1.3 (spare-3 and
release-1.3).

===================================  ==================  ==================
Figure                               new1                release 1.3
===================================  ==================  ==================
Global-route overflow                38                  16
Worst slack at global route          +0.14 ns            ---
Router violations                    0                   0
Utilization, placed / routed         71.4% / 73.6%       ---
Setup, sign-off                      +0.153 ns           +0.217 ns
Hold, sign-off                       +0.090 ns           +0.062 ns
Electrical items                     28 of 28            28 of 28
Scan flip-flops in 16 chains         22,550              22,546
===================================  ==================  ==================

The overflow is 1 on Metal2, 4 on Metal3, 1 on Metal4, 28 on Metal5 and 4
on TopMetal1, with the tightest area at 2,369 to 2,394 um and 315 to 340 um,
in the centre. The router then left no violation.

The project's checks of the routed layout passed on new1 (``make RUN=new1
-o finish check-floorplan check-chains check-route equivalence reset-x
netlist-bist scan-shift clock-check fill-timing``): every floorplan and
spare-cell check, the route check, the project's equivalence job
(EQUIVALENT against the patched RTL), reset X on both netlists, netlist
BIST, scan shift through all 16 chains, skew of 0.452 / 0.279 / 0.177 ns and
insertion of 2.563 / 1.667 / 1.151 ns at slow / typical / fast, and the fill
bound at +0.146 ns of setup with the fill tied to VSS and +0.090 ns of hold.

4 Power and drop
================

Sign-off's power and IR checks (``--only power,ir -j 4``) ran on new1 with
both viruses. The following table gives their figures, with those of a
trial grid, new2, described below.

==========================  ===============  ===============  ===============
Figure                      new1-ir          new1-ir-v2       new2-ir
==========================  ===============  ===============  ===============
Virus                       two passes       four passes      four passes
Rail stacks                 2 cuts a layer   2 cuts a layer   4 cuts a layer
Power                       323.6 mW         326.8 mW         324.2 mW
VDD drop                    1.50%, 18.0 mV   1.51%, 18.1 mV   1.35%, 16.2 mV
VSS drop                    1.42%, 17.0 mV   1.42%, 17.1 mV   1.29%, 15.5 mV
Setup, hold (sign-off)      +0.153, +0.090   same layout      +0.177, +0.071
Global-route overflow       38               same layout      128
==========================  ===============  ===============  ===============

The four-pass virus adds 3.2 mW and 0.1 mV. Its new activity lies in the
lanes and the relabel unit, which are spread along the length, and the
worst points stay where they were: VDD at the east end beyond the fifth
tap, in lane 3's delay registers, and VSS at a leaf buffer of the solver's
clock tree midway between the second and third taps. Both rails stay
within 1.6%, so the grid was not changed.

Trial new2 was made before the four-pass figures were known, in case the
virus raised the drop past the limit. It took the rail stacks from two to
four cuts a layer, since most of the drop lies in the stacks' vias
(doc/power.rst, section 5). It gained 1.9 mV on VDD and 1.6 mV on VSS, but
its wider via pads on Metal5 raised the global-route overflow from 38 to
128, 84 of it on Metal5. It is not part of the release.

5 Record and release runs
=========================

A clean clone of 046eff8 ran ``make signoff SIGNOFF_FLAGS="--release
--record -j 10"``. It rebuilt release 1.2 from its commit and matched its
checksums, synthesized the patched RTL (121,613 cells by the synthesis
tool's count), laid it out, wrote the views and passed every project
check: floorplan and spare cells, chains, route, the equivalence job
(EQUIVALENT), reset X on both netlists, netlist BIST, scan shift through
16 chains of 22,550 flip-flops, the clock tree and the fill bound. The
final netlist and DEF equal those of new1 and of the CI run file for file
(md5 3c60491d and fc3b2edc). The sign-off command then refused the
options together::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So run release-1.5-record ran twelve of sign-off's checks with ``--record``
in the same checkout, ``--only bench,frozen,slack,electrical,structure,
placement,routing,power,ir,constrained,exceptions,size,record``, at ten
threads, in 87 minutes. All twelve passed, and it wrote runs/signoff.csv
(commit 2a92abe). Its figures are given in the following table.

==========================  ===================  ===================
Figure                      release-1.3          release-1.5-record
==========================  ===================  ===================
Setup slack                 +0.217 ns            +0.153 ns
Hold slack                  +0.062 ns            +0.090 ns
Power, virus window         319.97 mW            326.80 mW
IR drop VDD, VSS            1.50%, 1.44%         1.51%, 1.42%
Largest frame latency       18,590 cycles        18,590 cycles
Synthesized cells           121,527              121,595
Wire length                 13.69 mm             14.80 mm
Frozen pins and outline     0 changes            0 changes
Router rules, opens         0, 0                 0, 0
==========================  ===================  ===================

The same checkout, moved on to 2a92abe, then ran the release run, ``make
signoff-run SIGNOFF_FLAGS="--release -j 12"``, with the kit's density deck
and the long bench run beside it.

The release run gave SIGNOFF PASS in 92 minutes. A few lines of its
report::

   PASS  coverage     3 of 3 items passed, 63 s
   PASS  mutants      2 of 2 items passed, 590 s
   PASS  equiv        6 of 6 items passed, 732 s
   PASS  gatesim      24 of 24 items passed, 1238 s
   PASS  slack        63 of 63 items passed, 1650 s
   PASS  frozen       3 of 3 items passed, 2054 s
   PASS  ir           2 of 2 items passed, 3010 s
   PASS  lvs          12 of 12 items passed, 4192 s
   PASS  drc          3 of 3 items passed, 4925 s
   PASS  routing      6 of 6 items passed, 5477 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gme: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal those of release-1.5-record. DRC ran the kit's 590 main
rules with no marker, LVS compared 286,387 instances and 156,215 nets with
no fault, equiv proved 22,550 registers and 103 outputs, mutants caught 30
of 30 and 18 of 20, and coverage is 99.6% of lines and 98.0% of branches.
The density deck beside it reported OPEN with only the listed M3.j
(Metal3 33.21%) and TM2.c marked, 0 failed, and the long bench run
err_saturation passed.

6 Not done
==========

- The kit's extra rules were not run on release 1.5's GDS
  (``drc_extra_rules`` in signoff/pending).
- The views written by ``make views`` were not compared with anything.
- The reads_behind frame has two layers, so its latency without reads is
  17,934 cycles, 656 below the four-layer workload's 18,590. A rule that
  let replies hold a packet back by fewer than 2,066 cycles would pass it.
