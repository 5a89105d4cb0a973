.. ===========================================================================
.. eco_bench.rst   Bench runs of the release 1.4 ECO
.. ===========================================================================

=====================================
Bench of the release 1.4 ECO
=====================================

1 Change
========

Release 1.4 changes ``ID`` to 0x474D4502 (revision 2) and adds the error
flags in ``STATUS`` bits 7:5 (interface document, STATUS and Revisions).
It is made in the metal layers of release 1.3, so ``rtl/`` and ``tb/`` stay
frozen. The RTL change is ``eco/rtl.patch``, and the bench changes are
``eco/bench.patch`` and ``eco/reset.patch``. ``make eco-sources``
(``eco/sources.mk``) copies ``rtl/``, ``tb/`` and ``tests/cases/`` to
``build/eco/src/``, applies the patches without fuzz and writes the cases
again at revision 2. Every case ends with a read of ``ID``, so every
``status.hex`` changes. The committed cases are still written byte for
byte by ``python3 model/gen_cases.py --lanes 4``.

The bench keeps its twelve runs, the most that sign-off takes, and each run
of ``eco/design.json`` adds ``+cases=build/eco/src/tests/cases``. The
checks added by the patches are listed in the following table.

================  ============================================================
Run               Check added
================  ============================================================
every run         ``ID`` reads 0x474D4502 in the case's status packets and in
                  each test-port read. Every test-port read of ``STATUS``
                  after a case gives bits 7:5 from the bench's own counters
frame_errors      After the case all three flags are set. A core reset comes
                  after 800 beats of a frame. A stream read of ``STATUS``,
                  ``ERR_FRAME`` and ``ERR_CONFIG`` and a test-port read of
                  ``STATUS`` are offered in the first cycle after it, and all
                  flags read 0. A stray beat, an abandoned frame and a
                  dropped write follow, each with a stream read of ``STATUS``
                  before and behind it and the counters and ``STATUS`` read
                  by the test port after it. Last, 256 stream reads of
                  ``STATUS``, offered back to back, run beside test-port
                  reads of ``STATUS``
err_header        With the stray half at 65,535, 65,536 dropped writes and
                  one more take ``ERR_CONFIG`` to 65,535. Bit 7 is clear
                  before the first and set behind it, and bits 6 and 7 stay
                  set at saturation, by the stream and by the test port
reset bench       A stream read and a test-port read of ``STATUS`` after
                  reset give 0, with bits 7:5 known
================  ============================================================

Stream replies to ``STATUS`` are compared in bits 31:5, since bits 4:0
depend on timing. The bench's count of dropped writes now saturates, as
the register does.

2 Patched bench on release 1.3's RTL
====================================

The new checks were run on release 1.3's RTL by putting the frozen
``rtl/gme_regs.sv``, the only file that ``eco/rtl.patch`` changes, into the
patched copy::

   make eco-sources
   cp rtl/gme_regs.sv build/eco/src/rtl/gme_regs.sv
   signoff run signoff/gme_eco.toml --only design,bench --out build/signoff/fn_bench_r13
   rm -rf build/eco/src

The copy was then removed, so that ``make eco-sources`` builds it afresh.
The bench check failed with 6 of 16 items passed. Every run that reads
``ID`` failed, and only ``bist`` and ``bist_fault`` passed. A run stops at
its first error, which was the ``ID`` in each run, for example::

   fail run/test=smoke,cases=cases: ... status beat 0: got 00005401474d4501, expected 00005401474d4502 under mask ffffffffffffffff

To see every check that fails, the bench binary of that run
(``build/signoff/fn_bench_r13/bench/obj/bench``) was run again, once
``make eco-sources`` had written the cases again, with the same arguments
and ``+verilator+error+limit+100000``. The failures of the four runs that
were run so are counted in the following table.

============  =====  ====  ==================  =====================
Run           Total  ID    STATUS, stream      STATUS, test port
============  =====  ====  ==================  =====================
frame_errors  273    1     261                 11
err_header    8      2     4                   2
config        351    350   0                   1
resets        21     21    0                   0
============  =====  ====  ==================  =====================

Some of the messages follow. The first is the stream read behind the first
stray beat after the core reset, the second the test-port check after the
frame_errors case, the third a test-port read beside the 256 stream reads,
the fourth the stream read behind the first dropped write in err_header,
and the last the test-port check of the config run, which drops writes to
read-only registers::

   status beat 9: got 0001f00400000000, expected 0001f00400000040 under mask ffffffffffffffe0
   test port: read of 01 gave 00000000, expected 000000e0
   test-port read of STATUS beside stream reads gave 00000001, tp_err 0
   status beat 6: got 0001d00200000000, expected 0001d002000000e0 under mask ffffffffffffffe0
   test port: read of 01 gave 00000000, expected 00000080

The reads of ``STATUS`` offered in the first cycle after the core reset
pass on release 1.3, which reads bits 7:5 as 0. The reset bench on release
1.3's RTL, in four states in the simulator, fails only on ``ID`` (``read of
00: tp_err 0 tp_rdata 474d4501``).

3 Patched bench on the patched RTL
==================================

The patched copy passes. The commands were::

   signoff run signoff/gme_eco.toml --only lock,design,bench --out build/signoff/fn_bench
   signoff run signoff/gme.toml --only lock,design,bench --out build/signoff/fn_base
   build/signoff/fn_bench/bench/obj/bench +test=err_saturation +cases=build/eco/src/tests/cases

``make eco-bench`` runs the first of them into ``build/signoff/eco_bench``,
and it passed there too (bench 16 of 16 in 17 s, with
``ECO_SIGNOFF_FLAGS="-j 6"``). The twelve runs of ``eco/design.json`` and
the reset bench also ran in the simulator, in four states, on the patched
RTL. The results are given in the following table.

==========================================  ==================================
Run                                         Result
==========================================  ==================================
fn_bench, patched bench and RTL             lock, design 14 of 14, bench 16 of
                                            16 in 22 s
fn_base, release 1.3's bench on ``rtl/``    lock, design 14 of 14, bench 16 of
                                            16 in 20 s
twelve runs in the simulator                12 of 12 BENCH PASS
reset bench in the simulator                RESET X PASS
err_saturation, bench binary of fn_bench    BENCH PASS, 261 ms simulated in
                                            183 s
==========================================  ==================================

The RTL simulations of the twelve runs took 5.3 s in fn_bench against
4.6 s for release 1.3's bench in fn_base (``rtl_simulation_s``), well
inside sign-off's 40 s. frame_errors now simulates 415 us instead of
382 us and err_header 1.29 ms instead of 782 us. The largest frame latency
is 18,590 cycles in both. The reset bench was not run on the
ECO's netlists, which come from the layout.

The err_saturation run is kept out of sign-off's list for its length, as
in release 1.3. It is the only run in which the flag of abandoned frames
is read with its counter at 65,535, and its last test-port read of
``STATUS`` gave 0x60 with both halves of ``ERR_FRAME`` at 65,535. It ran
once, by hand, with the bench binary that fn_bench built.

4 Mutants and coverage
======================

Mutants and coverage of the patched copy against release 1.3 are given in
the following table.

=====================  ============================  ============================
Figure                 Release 1.3                   Patched copy
=====================  ============================  ============================
Mutants, all modules   30 of 30 (release-1.3)        30 of 30, 1 set aside
                                                     (fn_mutants)
Mutants, control       18 of 20 (release-1.3)        18 of 20 (fn_mutants)
Coverage, lines        99.6%, 1,465 of 1,471         99.6%, 1,477 of 1,483
                       (fn_base_coverage)            (fn_coverage)
Coverage, branches     98.0%, 692 of 706             98.0%, 700 of 714
                       (fn_base_coverage)            (fn_coverage)
=====================  ============================  ============================

The commands were ``signoff run signoff/gme_eco.toml --only mutants --out
build/signoff/fn_mutants`` (315 s at ``-j 6``), ``signoff run
signoff/gme_eco.toml --only coverage --out build/signoff/fn_coverage`` and
``signoff run signoff/gme.toml --only coverage --out
build/signoff/fn_base_coverage``. ``make eco-mutants`` gave the same
counts and survivors into ``build/signoff/eco_mutants``. The twelve lines
and eight branches that the patch adds are all covered, and the uncovered
points are those of release 1.3. The survivors are those of release 1.3,
91 (``u_output.rep_ready`` never reset) and 108 (``sum_select`` step
condition stuck at 1), which change no port behaviour (runs/mutants.rst).

The default draw puts no mutant into the new flags. They were therefore
changed by hand in a scratch copy outside the project, whose
``gme_regs.sv`` selects one change by a plusarg, and frame_errors and
err_header ran on each. The results are given in the following table.

==============================================  ===========  ============
Change, for each flag                           Flags        Caught by
==============================================  ===========  ============
stuck at 0                                      5, 6, 7      both runs
stuck at 1                                      7            both runs
never reset                                     5, 6, 7      frame_errors
taken from the other frame error                5, 6         frame_errors
cleared while the counter is at 65,535          6, 7         err_header
read one cycle late                             6, 7         frame_errors
read one cycle late                             5            not caught
==============================================  ===========  ============

The flag of an abandoned frame one cycle late is not seen at the ports. The
first-pair beat that abandons a frame holds the input for the 512-cycle
histogram clear, so a stream read behind it comes long after the count.
A test-port read could fall in that cycle, but the specification does not
give the core cycle at which a test-port read takes its data, so the bench
has no exact expectation for it. The RTL sets all three flags from the
same events as the counters, at the same edge.
