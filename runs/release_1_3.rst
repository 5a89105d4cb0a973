.. ===========================================================================
.. release_1_3.rst   Release run of gme 1.3 from a clean checkout
.. ===========================================================================

=====================================
Release run release-1.3
=====================================

1 Run
=====

Release 1.3 is a new base layout of release 1.2's RTL with spare cells
(runs/spare_layout.rst). A clean clone of commit e02f8ec, beside the
project's locked limits, ran::

   make signoff SIGNOFF_FLAGS="--release -j 12"

The command rebuilt release 1.2 from its commit, with release 1.1 below it,
and matched both sets of checksums. It then synthesized the RTL, laid it
out to GDS, wrote the views, ran the project's checks and the sign-off
command's release run, with the kit's density deck and the long bench run
beside it. The whole command took 103 minutes, while a CI run went on
beside it. The layout's ``6_final.v`` and ``6_final.def`` equal those of
spare-3 and of the CI run file for file (md5 d9f2ee29 and 7df7690e).

2 Result
========

The release run gave SIGNOFF PASS. A few lines of its report::

   PASS  mutants      2 of 2 items passed, 443 s
   PASS  equiv        6 of 6 items passed, 578 s
   PASS  gatesim      24 of 24 items passed, 1029 s
   PASS  slack        63 of 63 items passed, 1198 s
   PASS  frozen       3 of 3 items passed, 1667 s
   PASS  clocks       21 of 21 items passed, 1799 s
   PASS  rtl          7 of 7 items passed, 2500 s
   PASS  ir           2 of 2 items passed, 2515 s
   PASS  lvs          12 of 12 items passed, 3765 s
   PASS  routing      6 of 6 items passed, 4150 s
   PASS  drc          3 of 3 items passed, 4259 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gme: 31 passed; not applicable: rebuilt, levels, faults

The figures equal those of spare-record: setup +0.217 ns, hold +0.062 ns,
IR drop 1.50% on VDD and 1.44% on VSS, power 319.97 mW, wire length
13.69 mm, 0 router violations, 0 DRC markers over 590 rules. The frozen
check found 0 changes of the pins, their order and the outline against
release 1.2. Mutants caught 30 of 30 and 18 of 20, and coverage is 99.6%
of lines and 98.0% of branches.

The make target also passed. The project's checks passed, among them the
floorplan check with every spare-cell check on the placed and routed DEF.
The density deck reported OPEN with only the listed M3.j and TM2.c marked
(0 failed), and the long bench run err_saturation gave BENCH PASS.

3 Open
======

The global route ends with an overflow of 16, the kit's global Metal3
density is 34.5% and TopMetal2 has no fill, all listed in signoff/pending.
The kit's extra DRC rules were not rerun on this GDS. No metal-only change
has yet used the spare cells.
