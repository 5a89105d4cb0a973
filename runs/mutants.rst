.. ===========================================================================
.. mutants.rst   Mutant survivors of the default draw and of seed 3
.. ===========================================================================

==========================
Mutant runs
==========================

1 Runs
======

The sign-off command's mutant check first ran on the work tree with the
default draw (``--out build/signoff/tbh-mutants``) and with ``--seed 3``
(``--out build/signoff/tbh-mutants-s3``), while the solver RTL was being
changed. After the bench gained the answer-hold check, the resets around a
dropped answer and the rounding case, both draws ran again in a work tree at
that bench commit, on the committed RTL: the default draw into
``build/signoff/mutants`` and seed 3 into ``build/signoff/mutants-s3``. A
seed-3 run there with the earlier bench (``build/signoff/mutants-s3-base``)
gave the first figures again. The seed-3 report after the change reads::

   93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)

The counts are given in the following table, all modules first and control
logic second.

==============  ====================  ====================  =========
Draw            Before                After                 Verdict
==============  ====================  ====================  =========
default         30 of 30, 18 of 20    30 of 30, 18 of 20    PASS
seed 3          27 of 30, 16 of 20    28 of 30, 17 of 20    PASS
==============  ====================  ====================  =========

Seed-3 mutants 9 (reciprocal divisor bit 3 stuck at 1) and 92
(``hold_count == HOLD_EDGES`` inverted) now fail. Mutant 9 sends the
rounding case's threshold as 3191 (0x0C77) in ``test=hist_word``, and
mutant 92 fails the monitor's check that ``tp_rdata`` changes only at the
edge that raises ``tp_ack``, first in ``test=bist_fault``. Their logs read::

   parameter beat 1 (packet 0 beat 1): got 0c770000004d0968, expected 0c780000004d0968
   tp_rdata ffffffff, tp_err 0 changed from 00000000, 0 with tp_ack 0, was 0

2 Survivors
===========

The survivors after the change and the port behaviour that each one changes
are listed in the following table. Survivor 10 has been caught since the
forwarding-wait check of section 3 was added.

====  =====  =============================================  ==================================================
Draw  No.    Change                                         Port behaviour
====  =====  =============================================  ==================================================
def   91     ``u_output.rep_ready`` never reset             none: it is read only when a configuration word is
                                                            held at the head of the input buffer, which is
                                                            reset and cannot hold a beat before the second
                                                            edge after reset, and it is reloaded at the first
def   108    ``sum_select`` step condition stuck at 1       none: lane sums are converted only at steps 4 to
                                                            33 of each layer's first window, and the start
                                                            branch loads the same value, so the select differs
                                                            only after the last layer's first window or while
                                                            idle (numbered 107 in the first run)
s3    1      ``lrd_buffer_qq`` never reset                  none: no label read is in flight in the first
                                                            cycle after a reset
s3    10     ``u_tp.settle_count[1]`` stuck at 0            the first request forwarded after a test-port
                                                            reset, or after a request that a core reset ended,
                                                            waits one ``tp_clk`` edge instead of three, and is
                                                            caught by the forwarding-wait check in
                                                            ``test=resets``
s3    91     label macro ``bist_ren_q`` stuck at 1          none: read-through on BIST writes, never compared
s3    95     inliers load condition inverted, layer 1       none: layer 1's count is reloaded only during its
                                                            own window
s3    110    field macro ``bist_ren_q`` stuck at 1          none: read-through on BIST writes, never compared
====  =====  =============================================  ==================================================

3 Survivor 10
=============

The wait guards against an answer that the core gives to a request that the
test port has already dropped. That hazard cannot arise at the specified
clocks, because the test port's reset synchronizer holds it for at least
40 ns after ``tp_rst_n`` asserts, while the core drops its answer within
about three core cycles (23 ns).

A sweep in the simulator, on a scratch copy of the bench and of the RTL with
the mutant that is not kept in the repository, ran 1,760 sequences. Each
asserted ``tp_rst_n`` at one of 8 points of a read of ``LAMBDA`` and at one
of 5 offsets, with one of 2 pulse widths, then raised a read or a write in
the first cycle after it, and pulsed ``rst_n`` 0 to 9 ``tp_clk`` cycles
later or not at all. 577 sequences ended differently from the RTL. In all of
them ``tp_ack`` rose one to three ``tp_clk`` edges earlier, and in 313 a
request that the RTL ends with ``tp_err`` = 1 on the core reset was answered
before the reset instead. Every outcome met the rules of the interface
relative to its own ``tp_ack``, and the bench passed.

The interface document (section 4.2) now specifies the wait. The first
request for the core after ``tp_rst_n`` rises is forwarded at the sixth
``tp_clk`` edge after it at the earliest and acknowledged no earlier than
the eleventh. After a request that a core reset ended, the next one is
forwarded at the fourth edge after the edge that raised ``tp_ack`` and
acknowledged no earlier than the ninth.

The bench now checks both bounds at the ports in ``test=resets``. A
request raised as ``tp_rst_n`` rises, in the test-port reset around a
dropped answer and in the test-port reset one cycle into a core read, is
held to the eleventh edge whenever the core answers it. In the core reset
across a request, a request that the reset ended is followed by a read of
``ID`` raised one idle cycle after ``tp_ack`` falls. That read is past the
crossing of the reset flag but inside the wait, and when it is answered it
is held to the ninth edge. A request refused or ended with ``tp_err`` has
no bound. The run prints how many requests were checked, 11 on the RTL. A
scratch copy of the bench that also printed each edge count showed the
first reads after ``tp_rst_n`` acknowledged at the twelfth edge and the
reads after an ended request at the ninth or tenth.

The bench was run with the simulator on a scratch copy of the RTL outside
the repository, in which every read of ``settle_count`` saw bit 1 as 0.
``test=resets`` failed with 11 errors from the new check alone and none
from any other. With the printing copy of the bench, all 7 first reads
after ``tp_rst_n`` came at the ninth or tenth edge, and 4 of the 9 reads after an ended request at the eighth. The
others took six cycles from forwarding and met the bound. The same run on
the unmodified RTL passed. The messages read::

   tp_ack of a core request rose at tp_clk edge 10 after tp_rst_n rose, earliest 11
   tp_ack of a core request rose at tp_clk edge 8 after a request that a core reset ended, earliest 9

With the check in place, ``--only lock,design,bench`` passed (11 of 11
runs), and both draws ran again in the work tree of this change, seed 3
into ``build/signoff/mutants-s3`` and the default draw into
``build/signoff/mutants``. Mutant 10 is now caught in ``test=resets``, whose
log stops at the second message above. The seed-3 report reads::

   96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)

The counts before and after the check are given in the following table, all
modules first and control logic second. Mutant 10 belongs to the draw over
all modules, so the control count does not move.

==============  ====================  ====================  =========
Draw            Before                After                 Verdict
==============  ====================  ====================  =========
default         30 of 30, 18 of 20    30 of 30, 18 of 20    PASS
seed 3          28 of 30, 17 of 20    29 of 30, 17 of 20    PASS
==============  ====================  ====================  =========

4 Open
======

Survivors 91 and 108 of the default draw and 1, 91, 95 and 110 of seed 3
change no port and stay, with the reasons above. Apart from survivor 10,
none of them was run against a scratch mutant copy of the RTL.

The check after an ended request catches the mutant only when the next read
takes five cycles from forwarding, which the phase of ``tp_clk`` against
``clk`` decides. The check after ``tp_rst_n`` catches it at either phase.
The new check was run on the RTL only, not on the netlists.
