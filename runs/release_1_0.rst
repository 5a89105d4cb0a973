.. ===========================================================================
.. release_1_0.rst   Release run of gme 1.0 from a clean checkout
.. ===========================================================================

=====================================
Release run release-1.0
=====================================

1 Run
=====

A clean clone of commit 9c6bddf, beside the project's locked limits, built
everything with one command::

   make signoff SIGNOFF_FLAGS="--release -j 12"

The command synthesized the RTL, built the layout to GDS with the flow at
eight threads, wrote the views, ran the project's checks and then the
sign-off command's release run (``signoff run signoff/gme.toml --release
-j 12``, folder ``build/signoff/full`` of the clone). Layout, views and checks
took 12 minutes and the release run 52 minutes, with nothing else on
the machine. The routed netlist and DEF are the same, file for file, as
those of layout lay5 (same md5 of ``6_final.v`` and ``6_final.def``).

2 Result
========

The release run gave SIGNOFF PASS, with the comparison against
runs/signoff.csv among its 30 passed checks. A few lines of its report::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 472 s
   PASS  slack        63 of 63 items passed, 897 s
   PASS  ir           2 of 2 items passed, 1999 s
   PASS  lvs          12 of 12 items passed, 2784 s
   PASS  drc          3 of 3 items passed, 3016 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=316.38 period_ns=7.692 setup_slack_ns=0.1883 hold_slack_ns=0.07953 ...
   SIGNOFF PASS gme: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of run lay5-full. The coverage rose to 98.0% of
branches (692 of 706) with the forwarding-wait check of commit a45bd42.
The drc check notes that the kit's extra rules were not run, because the
block has over 10,000 cells, and that density was not checked.

============================================  ===========================
Figure                                        release-1.0
============================================  ===========================
Setup slack, slow corner, every mode          +0.188 ns
Hold slack, fast corner, every mode           +0.080 ns
IR drop VDD / VSS at the virus power          1.48% (17.7 mV) / 1.37% (16.4 mV)
DRC, 590 main rules / LVS                     0 markers / clean
Power on the virus window                     316.4 mW
Mutants, all / control                        30 of 30 / 18 of 20
Coverage, lines / branches                    99.6% / 98.0%
============================================  ===========================

The project's checks in the same command passed: floorplan and chains,
route, equivalence, the reset simulation of both netlists, BIST on all 18
macros and the scan shift through all 16 chains (22,546 flip-flops). At
9c6bddf the command checked the clock tree on the tree stage (skew 0.311 ns
and insertion 2.782 ns at the slow corner). The routed tree, which the
README gives, was checked by hand on the same build (``make clock-check
CLOCK_STAGE=6_final``) with a skew of 0.468, 0.287 and 0.178 ns and an
insertion delay of 2.525, 1.636 and 1.123 ns at the slow, typical and fast
corners. ``make signoff`` checks the routed tree from commit 0c8f12b on.

3 Open
======

The items of signoff/pending that lie outside the sign-off command stay
open: the global router's overflow of 241 (runs/overflow.rst), the slow
corner's skew that follows it, the kit's density rules and its extra rules
(runs/extra_drc.rst).
