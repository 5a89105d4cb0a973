.. ===========================================================================
.. verification.rst   Reference model, test cases and bench runs
.. ===========================================================================

================================
Ischitella-GME verification plan
================================

1 Reference model
=================

``model/gme_model.py`` is a bit-exact, transaction-level model of the block.
It reads a sequence of north beats in stream order and gives the parameter,
label and status packets that the block must send. ``model/gen_cases.py``
builds every test field, runs the model on it and writes the case folders
below. Both use Python 3.11 and its standard library only, with ``LANES``
as an argument where a case depends on it.

2 Case files
============

Each case is a folder ``tests/cases/NAME/`` with the following files. Every
file starts with a comment line that names its generator, and holds one hex
word a line, read with ``$readmemh``.

=============  ===============================================================
File           Content
=============  ===============================================================
north.hex      North beats in order, 17 digits: ``n_kind`` then ``n_data``
params.hex     Expected parameter beats, 16 digits each, 9 a frame
labels.hex     Expected label beats, 16 digits each, 256 a frame
status.hex     Expected status beats, 16 digits each
err_frame.hex  Largest ``ERR_FRAME`` of each parameter header, 8 digits each
sizes.hex      Four lines: the number of words in the first four files
=============  ===============================================================

The bench compares each kind of south packet in order against its file,
because the order between kinds depends on timing. ``s_last`` must be set
exactly on the last beat of each packet.

A header's ``ERR_FRAME`` bits in ``params.hex`` are the model's counters
after the frame's last vector beat. Errors counted between that beat and the
edge that loads the header depend on timing. The bench therefore takes each
half of those bits as correct when it lies between the model's value and the
smaller of the ``err_frame.hex`` limit and its own count of errors whose
beats were taken at least two edges before the header loaded. The two bounds
meet for every header but frame 0 of frame_errors, where five beats of a long
frame and a reserved beat follow the frame's last beat (the model gives
0x00020001 to 0x00080002), and the bench prints the range it applied.

3 Cases
=======

================  ===============================================================
Case              Content
================  ===============================================================
smoke             One frame, three affine regions with noise and outliers
workload          Three frames back to back, two to four regions each
virus             Host models for four layers with every slope non-zero,
                  ``ERR_MAX``, ``T_MIN`` and ``T_MAX`` at 4095, ``LAMBDA`` =
                  0x55, a field inverted from each block to the next block
                  of the same lane, four passes (doc/power.rst, section 1)
config            Register writes and reads, defaults, unknown and read-only
                  addresses, every ``MODEL`` word written by configuration word,
                  read back and used as a host layer, and a write of each
                  processing register sent right after a frame's last beat,
                  which would change that frame and must act on the next one
                  only, and a read behind the first two beats of a frame that
                  waits for the field. Two more frames take host layers under
                  the live masks 0b1100 and 0b1010. Each layer's model matches
                  a region and a caption does not move, so a label on a layer
                  outside the mask would show
stalls            Three frames for random stalls and a long ``s_ready`` low
hist_word         Two static fields whose vectors alternate between the two
                  bins of one histogram word, then three fields with
                  ``SEED_MIN`` = 41: a peak of 40 blocks passed by a later peak
                  of 41 and dropped, two motions whose smaller one holds 40
                  blocks, and a largest peak passed by a later one a block
                  larger
rounding          One pass of host layer 0 with a zero model, so that each
                  residual is ``|vx| + |vy|``, with ``K_R`` = 0xFF and 8,156
                  inliers (the last four blocks fail ``ERR_MAX``). ``Sr`` is
                  chosen so that the threshold's exact value is
                  3191.5 + 1/(16n), 2.4e-9 of its value above a half step, and
                  a loss of 2^-28 in the solver rounds it down to 3191. The
                  reciprocal's divisor has bit 3 clear, so a divisor bit stuck
                  at 1 shows too
frame_errors      An abandoned frame of one motion, then a frame of four motions
                  of 4,000, 2,500, 1,160 and 500 blocks, a long frame, stray
                  beats of kind 0 and 3, and reads of ``ERR_FRAME``
err_header        Five one-pass frames of one pan each. Two abandoned frames
                  and three stray beats come before frame 0, a read of ID and
                  a reserved beat after frame 1, and five stray beats and a
                  read of ``ERR_FRAME`` after frame 2. Then 65,530 stray
                  beats, the last four of which find the stray half at
                  65,535, come before frame 3, and two more before frame 4
err_saturation    65,536 stray beats and 65,536 lone first-pair beats before a
                  one-pass frame, so that each half counts one error past
                  65,535, then one more of each before a second frame
reads_behind      One frame of two affine motions, then 24,000 reads of ``ID``
================  ===============================================================

4 Bench runs
============

The self-checking bench ``tb/gme_tb.sv`` runs in the simulator and in
Verilator, as the sign-off command runs it. Each run ends with
``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog.

=================  ===========================================================
Run                Checks
=================  ===========================================================
test=smoke         Every south beat of the smoke case. Outside sign-off's
                   list, which holds twelve runs, since test=resets sends
                   the smoke case whole
test=workload      Three frames back to back; prints the frame latency
test=virus         Power-virus activity; prints ``fit_start_ns`` and
                   ``fit_end_ns`` around the passes
test=config        Replies, defaults, working-set timing, live masks with
                   gaps, test-port access
test=stalls        Random stalls on both streams, ``s_ready`` low across two
                   frames, the next frame offered at once
test=hist_word     Counts of one histogram word under read-write collisions,
                   order and least count of the seed's peaks, then the
                   rounding case's threshold
test=resets        Each reset alone in mid-traffic, a short ``rst_n`` pulse,
                   ``rst_n`` 0 to 6 ``tp_clk`` cycles after a test-port
                   write and after a read of an unknown core address, an
                   access in the first cycle after each reset, and status
                   replies held behind ``s_ready`` low, which a core reset
                   drops. The test-port reset is also asserted after the
                   core has answered a read, with a read or write raised in
                   the first cycle after it and ``rst_n`` 0 to 9 ``tp_clk``
                   cycles later or not at all (22 sequences). An answered
                   core request raised as ``tp_rst_n`` rises must not see
                   ``tp_ack`` before the eleventh ``tp_clk`` edge, and one
                   after a request that a core reset ended not before the
                   ninth edge after that request's ``tp_ack``
test=frame_errors  Abandoned, short and long frames and stray beats
test=err_header    Abandoned frames and stray beats ahead of frame 0 in its
                   header and in a later test-port read of ``ERR_FRAME``. A
                   stray beat taken at the edge before the one that loads
                   frame 1's header, which waits behind a status reply held
                   by ``s_ready`` low, is not in that header and is in frame
                   2's. Frame 2's header stays as loaded while ``s_ready`` is
                   low and five stray beats are counted. The stray half stays
                   at 65,535 in the headers of frames 3 and 4 and in
                   ``ERR_FRAME``
test=bist          A core reset stops a running BIST and clears its state,
                   then March C- passes on all 18 macros
test=bist_fault    As bist, and a stuck bit in one label macro's model is
                   reported
test=reads_behind  The reads_behind case with the
                   reads back to back from the edge after the frame's last
                   beat and ``s_ready`` high. Fails when the frame latency
                   exceeds 20,000 cycles, when the label packet has not ended
                   by the last read, or when a read is held before the edge
                   that loads the parameter header. Prints the frame latency
=================  ===========================================================

Every run checks the ``ERR_FRAME`` bits of each parameter header as section
2 gives. The bench takes the edge that loaded a header to be the rising edge
just before the first falling edge at which it sees the header, and it
fails test=err_header when frame 1's header does not load at the edge after
the one that takes the stray beat.

Both halves of ``ERR_FRAME`` are saturated at the ports by
``+test=err_saturation``. Each abandoned frame costs a histogram clear, so
the run takes about 34 million cycles and is kept out of the sign-off list,
whose runs are repeated for gate-level simulation and mutants. A write of
the counter through the hierarchy would make it short, but the sign-off
bench rules forbid reaching inside the design. The run is made by hand with
the bench that ``make bench`` builds, from the project root:

.. code-block:: sh

   build/signoff/bench/bench/obj/bench +test=err_saturation +period_ns=7.692

It passed on the RTL with the header change, 33.9 million cycles in 234 s
of Verilator on one thread.

In every run a monitor holds the test port to its handshake. It fails when
``tp_ack`` rises without a request or falls while the request is high, and
when ``tp_rdata`` or ``tp_err`` changes at any ``tp_clk`` edge but the one
that raises ``tp_ack``, apart from the test-port reset.

Every run that sends a frame's parameters with ``s_ready`` never low prints
``FIGURE frame_latency_cycles N``, counted from the edge that accepts the
frame's last vector beat to the edge that accepts the last parameter beat.

5 Header checks on release 1.1
==============================

Release 1.1 (commit 52f2fac) has the same RTL as commit ea22a12, which
specifies the header's ``ERR_FRAME`` bits, and sends zeros in bits 55:24. A scratch work tree at 52f2fac took
``tb/``, ``model/``, ``tests/cases/`` and ``design.json`` of commit
5f6e299, with the bench list cut to test=frame_errors and test=err_header,
and ran the following command, in which both runs failed.

.. code-block:: sh

   signoff run signoff/gme.toml --only bench

The first error stops a Verilator run, so each run, and test=err_saturation,
was repeated with the built bench and ``+verilator+error+limit+100``. The
failing lines are given in the following table, shortened.

=============  =============================================================
Check          Line on release 1.1
=============  =============================================================
frame_errors   ``parameter packet 0: ERR_FRAME 00000000 in its header loaded
               at edge 25717, expected 00020001 to 00080001``
Errors ahead   ``parameter packet 0: ERR_FRAME 00000000 in its header loaded
               at edge 8337, expected 00030002 to 00030002``
Later read     ``test port: read of 0b gave 00030002, expected 00000000``
Loading edge   ``parameter packet 1: ERR_FRAME 00000000 in its header loaded
               at edge 15204, expected 00030002 to 00030002``, with the stray
               beat taken at edge 15203
Next header    ``parameter packet 2: ERR_FRAME 00000000 in its header loaded
               at edge 21966, expected 00040002 to 00040002``
Stray half     ``parameter packet 3: ... expected ffff0002 to ffff0002``, and
               the same for packet 4
Both halves    ``parameter packet 0: ERR_FRAME 00000000 in its header loaded
               at edge 33889404, expected ffffffff to ffffffff``, and the
               same for packet 1 (test=err_saturation)
=============  =============================================================

The checks that the stray beat is not in frame 1's header and that a held
header does not change cannot fail where the bits never move. They were seen
failing on two faulty copies of the changed RTL in the same scratch work
tree, which were not kept. In the first, the header took the counters'
next values, so that the beat counted at its loading edge was in it. In the
second, the output register reloaded the header's bits 55:24 from
``ERR_FRAME`` while ``s_ready`` held it. Their lines read::

   parameter packet 1: ERR_FRAME 00040002 in its header loaded at edge 15204, expected 00030002 to 00030002
   south beat changed while s_ready was low: 1 0000050002110002 0 0, was 0000040002110002 0 0
   frame 2's header, held since edge 21966, shows ERR_FRAME 00090002 counted after it

6 Bench, coverage and mutants with the header change
====================================================

The sign-off command's bench, coverage and mutant checks ran on the bench
of commit 667511a and the RTL with the header change, four cores each, as
follows.

.. code-block:: sh

   signoff run signoff/gme.toml --only lock,design,bench,coverage -j 4 --out build/signoff/bench
   signoff run signoff/gme.toml --only mutants -j 4 --out build/signoff/mutants

Their figures are given in the following table.

==============================  ==========================  ==============
Figure                          Result                      Bar
==============================  ==========================  ==============
Bench runs                      12 of 12 pass, 47 s         all pass
RTL simulation, all runs        5.7 s                       under 40 s
Lines covered                   99.59% (1,465 of 1,471)     90%
Branches covered                98.02% (692 of 706)         90%
Mutants, all modules            30 of 30 (1 set aside)      26 of 30
Mutants, control logic          18 of 20                    14 of 20
==============================  ==========================  ==============

The two control survivors are numbers 91 and 108, the same as before the
change, and the record of the mutant runs gives their causes. No mutant of
the default draw lies in the header's ``ERR_FRAME`` path. test=err_header
adds 0.76 s to the runs, and its frame latency of 2,682 cycles, from frames
of one pass, is now the bench's least latency figure.

7 Checks of release 1.4
=======================

Release 1.4's revision and error flags are checked by the patched bench of
``eco/bench.patch`` and ``eco/reset.patch``, which runs on the patched copy
of the RTL under ``build/eco/src`` (``make bench``). Every run compares
``ID`` with revision 2 in its status packets and test-port reads. The runs
frame_errors and err_header check each flag at its counter's first count,
at saturation, after a core reset in mid-frame and in the first cycle after
that reset ends, by the stream and by the test port in the same cycle, and
the reset bench checks that the flags are known and 0 after reset. The new
checks fail on release 1.3's RTL, and mutants and coverage on the patched
copy hold release 1.3's figures (runs/eco_bench.rst).

7.1 Reads behind a frame
------------------------

The run test=reads_behind holds a status reply waiting at every packet
boundary of the south stream from the frame's last beat on, because a read
is taken at every edge and each is answered one a cycle. Sign-off takes
twelve bench runs at most, so it replaces test=smoke in the list of
``eco/design.json``. The smoke case is still sent whole and checked beat
by beat in test=resets.

The run was made on release 1.4's RTL without ``eco/output.patch`` (the
copy built with ``ECO_PATCHES`` naming the other three patches) and with
it, each with the following command and a ``--out`` of its own.

.. code-block:: sh

   signoff run signoff/gme_eco.toml --only lock,design,bench -j 4

Without the patch the south stream carried only replies until the reads
stopped, and the run failed with the following lines (repeated with
``+verilator+error+limit+100`` for the second one).

.. code-block:: text

   frame latency 24012 cycles with reads behind the frame, limit 20000
   the reads ended at edge 28618 with 0 of 256 label beats taken

Its figures are given in the following table, with edges counted from the
edge L that takes the frame's last vector beat.

=========================================  ===============  ===============
Figure                                     Without patch    With patch
=========================================  ===============  ===============
Frame latency, cycles                      24,012           17,934
Parameter header loaded                    L + 24,003       L + 17,925
First read held                            none             L + 17,929
Last read taken                            L + 24,000       L + 24,263
Label packet ended before the last read    no               yes
Bench runs passed                          11 of 12         12 of 12
RTL simulation, all runs                   ---              7.0 s
=========================================  ===============  ===============

The check that the reads go one an edge was seen failing on a copy of the
patched bench that leaves one idle cycle after the 100th read, which was
not kept::

   read 100 behind the frame was held at edge 4719, before the parameter header loaded at edge 22543

Coverage and mutants of the copy with the patch and the new bench list
ran as follows, four cores each.

.. code-block:: sh

   signoff run signoff/gme_eco.toml --only coverage -j 4 --out build/signoff/reads_behind_coverage
   signoff run signoff/gme_eco.toml --only mutants -j 4 --out build/signoff/reads_behind_mutants

Their figures are given in the following table.

==============================  ===============================
Figure                          Result
==============================  ===============================
Lines covered                   99.60% (1,482 of 1,488)
Branches covered                98.05% (703 of 717)
Mutants, all modules            30 of 30 (1 set aside)
Mutants, control logic          18 of 20
==============================  ===============================

Every line and branch of ``gme_output.sv`` is covered. The survivors are
numbers 91 (``rep_ready`` of the output unit never reset) and 108 in the
solver, as before, and the default draw puts no mutant into the new turn
flag of the output unit.

The frame has two live layers, so its latency without reads is also
17,934 cycles (frame 0 of test=workload), 656 cycles less than a frame of
four. A change that let replies hold back the parameter packet by up to
2,066 cycles would still pass this run.
