.. ===========================================================================
.. closure_3.rst   Layout lay5 and its whole sign-off run
.. ===========================================================================

=====================================
Layout lay5 and run lay5-full
=====================================

1 Run
=====

Layout ``lay5`` carries the power grid of runs/power_grid.rst (full-length
Metal5 stripes, 16 um TopMetal1 under each tap) with the wire fit, margins
and two-cut rail stacks of runs/closure_2.rst (commit b14c1b6). It was built
from a clean folder with the flow at eight threads in about eight minutes.
The whole sign-off command judged it with ``--record`` (``signoff run
signoff/gme.toml -D run=lay5 --record``, folder ``build/signoff/lay5-full``),
and the project's checks ran on it (``make check-floorplan check-chains
check-route equivalence reset-x netlist-bist scan-shift clock-check
RUN=lay5``).

The following table gives the figures, with lay4 for comparison.

===============================  ==============  ==============
Figure                           lay4            lay5
===============================  ==============  ==============
Setup WNS, flow                  +0.19 ns        +0.20 ns
Setup WNS, sign-off              +0.157 ns       +0.188 ns
Hold WNS, sign-off               +0.076 ns       +0.080 ns
IR drop VDD / VSS, sign-off      not run         1.48% / 1.37%
Overflow after GRT               114             241
Metal5 overflow                  78              207
Router DRC                       0               0
Skew slow / typ / fast           0.381 / 0.240   0.468 / 0.287
                                 / 0.146 ns      / 0.178 ns
Insertion slow                   2.387 ns        2.525 ns
Design area, routed              4.406 mm2       4.412 mm2
===============================  ==============  ==============

2 Sign-off
==========

The whole run gave SIGNOFF PASS for ``gme``: 29 checks passed, and frozen,
rebuilt, levels, faults and record do not apply. The command wrote its 17
recorded figures to runs/signoff.csv. A few lines of its report::

   PASS  slack        63 of 63 items passed, 1199 s
   PASS  electrical   28 of 28 items passed, 1180 s
   PASS  ir           2 of 2 items passed, 2324 s
   PASS  lvs          12 of 12 items passed, 3113 s
   PASS  drc          3 of 3 items passed, 3329 s
   PASS  routing      6 of 6 items passed, 3433 s
   figures: ... power_mw=316.38 period_ns=7.692 setup_slack_ns=0.1883 hold_slack_ns=0.07953 ...
   SIGNOFF PASS gme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup slack is +0.188 ns in ``func`` and ``bist`` at the slow
corner and the worst hold slack +0.080 ns at the fast corner in every mode.
The IR check reads VDD 1.48% (17.7 mV) and VSS 1.37% (16.4 mV) against
1.6%, both at the east end beyond the fifth tap (doc/power.rst). DRC ran
the kit's 590 main rules with no marker, and LVS compared 287,405
instances, 153,136 nets and 254 ports with no fault. Sign-off's own clock
figures are a skew of 0.332 ns and a latency of 2.382 ns at the slow
corner over registers alone. The mutant check caught 30 of 30 and 18 of 20,
and coverage reached 99.6% of lines and 97.9% of branches.

The project's checks passed on lay5: floorplan and chains, route, the
equivalence job (EQUIVALENT), the reset simulation of both netlists, BIST on
all 18 macros in the final netlist, the scan shift through all 16 chains
(22,546 flip-flops) and the clock script at three corners.

A release run followed (``--release``, folder ``build/signoff/lay5-release``).
A first attempt was killed for want of memory while the kit's full DRC deck
ran beside it by hand. The second passed 29 checks, among them ``record``,
which holds the figures to those of runs/signoff.csv, and failed drc::

   ERROR drc          2 of 3 items passed, 3285 s
           error run: klayout exited with -15: ERROR: SignalException: SIGTERM in Executable::execute
   SIGNOFF FAIL gme (not signed off): 29 passed; failed: drc

The signal came from a memory guard of this session, written to stop the
hand-run deck when memory ran short, whose pattern also matched the release
run's own wells deck. No marker was found. The release run was repeated with
nothing beside it as release-1.0 (runs/release_1_0.rst).

3 Clock skew and congestion
===========================

The slow-corner skew after routing follows the global router's overflow
from one layout to the next, as the following table shows. The registers
that arrive last lie in the congested centre, whose clock wires the router
takes round the full gcells, and those at both ends arrive early. The grid's
Metal5 stripes took Metal5 tracks in the centre and raised the overflow
from 114 to 241, and the skew from 0.381 to 0.468 ns. It stays 0.132 ns
inside the limit of 0.6 ns at the slow corner and more at the others.

=========  ==========  ================
Layout     Overflow    Skew, slow (ns)
=========  ==========  ================
base       693         0.532
lay3       234         0.432
lay4       114         0.381
lay5       241         0.468
=========  ==========  ================

4 Open
======

Global routing still ends with an overflow of 241, 207 of it on Metal5 in
the centre, so detailed routing starts with overflow, which the router
cleared with no violation. The skew margin at the slow corner is 0.132 ns
and moves with that overflow. The drop has 1.5 mV of margin on VDD.
