.. ===========================================================================
.. release_1_2.rst   Release run of gme 1.2 from a clean checkout
.. ===========================================================================

=====================================
Release run release-1.2
=====================================

1 Run
=====

Release 1.2 is the header ECO on release 1.1 (runs/eco_header.rst). A clean
clone of commit a66cbb4, beside the project's locked limits, ran::

   make signoff SIGNOFF_FLAGS="--release -j 12"

The command rebuilt release 1.1 from its commit and matched its checksums,
ran the ECO stage and the flow's final stages, wrote the views, ran the
project's checks and then the sign-off command's release run, with the kit's
density deck and the long bench run beside it. Build and checks took about
15 minutes and the release run about 70, while a CI run went on beside it.
The variant's ``6_final.v`` and ``6_final.def`` equal those of the build in
runs/eco_header.rst file for file.

2 Result
========

The release run gave SIGNOFF PASS, with ``frozen`` judged and both
equivalence checks proved against the changed RTL. A few lines of its
report::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 443 s
   PASS  equiv        6 of 6 items passed, 536 s
   PASS  slack        63 of 63 items passed, 1132 s
   PASS  frozen       5 of 5 items passed, 1745 s
   PASS  rtl          7 of 7 items passed, 2482 s
   PASS  ir           2 of 2 items passed, 2542 s
   PASS  lvs          12 of 12 items passed, 3505 s
   PASS  drc          3 of 3 items passed, 3823 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gme: 31 passed; not applicable: rebuilt, levels, faults

The make target also passed: the density deck reported OPEN with only the
listed M3.j and TM2.c marked (0 failed), and the long bench run
err_saturation gave BENCH PASS. The figures equal those of eco-record:
setup +0.188 ns, hold +0.080 ns, power 316.39 mW, 43 cells added, 0
removed or moved, 514 nets rerouted.

3 Open
======

The items of signoff/pending stay open as in release 1.1. The kit's extra
DRC rules were not rerun on this GDS.
