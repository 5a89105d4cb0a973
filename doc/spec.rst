.. ===========================================================================
.. spec.rst   Specification and plan of gme
.. ===========================================================================

==================================
Ischitella-GME specification
==================================

1 Design
========

Ischitella-GME estimates the global motion of a 1080p frame as up to four
affine layers and labels every 16 x 16 block with one of them. It receives the
block matcher's 8,160 vectors on the north stream, stores them, and builds a
vector histogram while the frame arrives. After the last vector the seed unit
takes up to four histogram peaks as the initial layers. A number of
fit-relabel passes follow (eight by default). In each pass the fit lanes
evaluate every live layer's model at each block, the relabel unit chooses the
block's label, the lanes accumulate the block into its layer's
normal-equation sums, and the solver updates the models. The parameters and
the label field then leave on the south stream towards the interpolator.

The block is one flat level, ``gme``, in IHP SG13G2 at 130 MHz. Ports,
packets and registers are given in the interface document. This document
gives the function exactly enough for a bit-exact reference model, then the
microarchitecture, clocking, floorplan and test.

1.1 Parameters
--------------

======  =======  ==========================================================
Name    Default  Meaning
======  =======  ==========================================================
LANES   4        Fit lanes, 4 to 6. A pass takes 8,160/LANES + tail cycles
======  =======  ==========================================================

2 Function
==========

2.1 Coordinates
---------------

The fit uses centred block coordinates ``xc = x - 60`` (-60 to 59) and
``yc = y - 34`` (-34 to 33).

2.2 Histogram
-------------

Every vector of an open frame votes in one of two partial histograms of
32 x 32 bins: block ``2j`` (the low vector of a beat) in H0 and block
``2j + 1`` in H1. The bin of a vector is ``bx = (vx + 512) >> 5`` and
``by = (vy + 512) >> 5``, index ``by * 32 + bx``. A bin holds a 16-bit count.
The two counts of bins ``2m`` and ``2m + 1`` share word ``m`` of the macro, in
bits 15:0 and 31:16. The counts are exact; the sum over both partials is at
most 8,160.

Both histograms are cleared after a core reset, after an abandoned frame,
and by the seed unit as it reads them.

2.3 Seed
--------

The seed unit sums the partials, ``H[bin] = H0[bin] + H1[bin]``. A bin is a
peak when ``H[bin] >= SEED_MIN`` and, for each of its up to eight neighbours
inside the 32 x 32 grid, ``H[bin] > H[n]`` where ``n`` comes earlier in raster
order and ``H[bin] >= H[n]`` where it comes later. Up to four peaks are taken
in order of decreasing count, ties to the lower bin index, as layers 0 to 3.
When there is no peak, layer 0 takes the first bin in raster order that holds
the largest count. With ``SEED_MIN`` = 0 a bin with a count of zero can be a
peak. A layer taken from bin ``(bx, by)`` starts as a
translation by the bin's centre:

- ``a0 = 16 * (32 * bx - 496)``, ``b0 = 16 * (32 * by - 496)``
- ``a1 = a2 = b1 = b2 = 0``

With ``SEED_CTRL[0]`` set, the layers are instead the host models of the
``MODEL`` registers, and the live mask is ``SEED_CTRL[7:4]``; a mask of zero
is taken as layer 0 alone, and a mask with gaps is used as it is. The seed
still reads and clears the histograms.
Every live layer starts its first pass with the threshold ``T_MAX``.

2.4 Prediction and residual
---------------------------

Each live layer ``k`` has six signed 16-bit parameters: ``a0`` and ``b0`` in
units of 1/16 quarter-pel, and ``a1``, ``a2``, ``b1``, ``b2`` in units of
1/256 quarter-pel per block. At a block the predictions, in quarter-pel, are

- ``px = (16 * a0 + a1 * xc + a2 * yc + 128) >> 8``
- ``py = (16 * b0 + b1 * xc + b2 * yc + 128) >> 8``

where ``>>`` is an arithmetic shift (floor). The residual is
``r = min(|vx - px| + |vy - py|, 4095)``.

2.5 Relabel
-----------

Blocks are labelled in raster order. For each live layer the cost is

``cost = r + LAMBDA * (k != left) + LAMBDA * (k != up)``

where ``left`` is the label of block ``b - 1`` of the same pass (no term when
``x = 0``) and ``up`` that of block ``b - 120`` (no term when ``y = 0``). The
label is the live layer of least cost, ties to the lower layer.

2.6 Inliers and sums
--------------------

A block is an inlier of its new label ``k`` when its residual against ``k``
is at most the layer's threshold and ``err <= ERR_MAX``. Each inlier adds to
thirteen sums of its layer, with ``u = vx``, ``v = vy``:

==========  ============  ======  ==========  ============  ======
Sum         Term          Width   Sum         Term          Width
==========  ============  ======  ==========  ============  ======
n           1             14 u    Su          u             24 s
Sx          xc            20 s    Sxu         xc * u        30 s
Sy          yc            20 s    Syu         yc * u        30 s
Sxx         xc * xc       24 u    Sv          v             24 s
Sxy         xc * yc       26 s    Sxv         xc * v        30 s
Syy         yc * yc       22 u    Syv         yc * v        30 s
Sr          r             26 u
==========  ============  ======  ==========  ============  ======

The widths hold a whole frame, so no sum can overflow.

2.7 Solver arithmetic
---------------------

The solver works on a floating format F with a sign ``s``, an exponent ``e``
(an integer) and a 32-bit mantissa ``m``, of value ``(-1)^s * m * 2^e``. A
non-zero ``m`` is normalized to ``2^31 <= m < 2^32``. Zero has ``s = 0``,
``m = 0``, ``e = 0``. Every rounding below truncates the magnitude.

=========  =================================================================
Operation  Definition
=========  =================================================================
float(v)   For an integer ``v != 0``: ``s`` its sign, ``a = |v|``, ``L`` the
           bit length of ``a``. If ``L > 32``: ``m = a >> (L - 32)``,
           ``e = L - 32``. Otherwise ``m = a << (32 - L)``, ``e = L - 32``.
mul(a,b)   Zero if either is zero. ``p = ma * mb``. If ``p >= 2^63``:
           ``m = p >> 32``, ``e = ea + eb + 32``; otherwise ``m = p >> 31``,
           ``e = ea + eb + 31``. ``s = sa xor sb``.
add(a,b)   If one is zero, the other. Let X be the operand of larger
           magnitude (larger ``e``, then larger ``m``; X = a when equal) and
           Y the other, ``d = eX - eY``. ``MX = mX << 2``,
           ``MY = (mY << 2) >> d`` (zero when ``d >= 34``). ``S = MX + MY``
           for like signs, else ``S = MX - MY``. Zero if ``S = 0``.
           Otherwise ``L`` is the bit length of ``S``; if ``L > 32``,
           ``m = S >> (L - 32)``, ``e = eX - 2 + (L - 32)``; else
           ``m = S << (32 - L)``, ``e = eX - 2 - (32 - L)``. ``s = sX``.
sub(a,b)   ``add(a, b)`` with the sign of ``b`` inverted (zero stays zero).
recip(a)   For ``a > 0``: ``q = floor(2^63 / ma)``. If ``q = 2^32``:
           ``m = 2^31``, ``e = -ea - 62``; otherwise ``m = q``,
           ``e = -ea - 63``. ``s = 0``.
fix(a,f)   The integer nearest ``a * 2^f``, halves away from zero: with
           ``t = e + f``, ``R = m << t`` for ``t >= 0``, else
           ``R = (m + 2^(-t-1)) >> -t`` (zero when ``-t > 33``), and the
           result is ``-R`` when ``s = 1``.
sat(v,w)   ``v`` clamped to the signed ``w``-bit range.
=========  =================================================================

2.8 Solver program
------------------

The solver runs the following program for each live layer after each pass.
``n`` to ``Sr`` are the layer's sums as F values, ``kr`` is ``float(K_R)``.
Each line is one operation, evaluated exactly as written.

==========================  ==========================================
Step                        Operation
==========================  ==========================================
D22                         sub(mul(n, Sxx), mul(Sx, Sx))
D12                         sub(mul(n, Sxy), mul(Sx, Sy))
D11                         sub(mul(n, Syy), mul(Sy, Sy))
E1u                         sub(mul(n, Sxu), mul(Sx, Su))
E2u                         sub(mul(n, Syu), mul(Sy, Su))
E1v                         sub(mul(n, Sxv), mul(Sx, Sv))
E2v                         sub(mul(n, Syv), mul(Sy, Sv))
P                           mul(D22, D11)
det                         sub(P, mul(D12, D12))
N1u                         sub(mul(D11, E1u), mul(D12, E2u))
N2u                         sub(mul(D22, E2u), mul(D12, E1u))
N1v                         sub(mul(D11, E1v), mul(D12, E2v))
N2v                         sub(mul(D22, E2v), mul(D12, E1v))
singular                    det is zero or negative, or ``e(det) < e(P) - 24``
rr                          recip(mul(det, n)); recip(n) when singular
idet                        mul(rr, n)
in                          mul(rr, det); rr when singular
A1, A2, B1, B2              mul(N1u, idet), mul(N2u, idet), mul(N1v, idet), mul(N2v, idet)
A0                          mul(sub(sub(Su, mul(A1, Sx)), mul(A2, Sy)), in)
B0                          mul(sub(sub(Sv, mul(B1, Sx)), mul(B2, Sy)), in)
T                           mul(mul(Sr, in), kr)
==========================  ==========================================

The new model is then:

- ``n = 0``: the model and the threshold stay as they are.
- ``n < 3``, or singular: translation only. ``a0 = sat(fix(mul(Su, in), 4), 16)``,
  ``b0 = sat(fix(mul(Sv, in), 4), 16)``, the other four parameters 0.
- Otherwise: ``a0 = sat(fix(A0, 4), 16)``, ``a1 = sat(fix(A1, 8), 16)``,
  ``a2 = sat(fix(A2, 8), 16)``, and ``b0``, ``b1``, ``b2`` alike from
  ``B0``, ``B1``, ``B2``.
- For ``n > 0`` the threshold is ``fix(T, -4)`` clamped to ``[T_MIN, T_MAX]``
  (``T_MIN`` is applied first, so ``T_MAX`` wins when ``T_MIN > T_MAX``).

When singular, ``rr`` is ``recip(n)`` and ``in`` is ``rr`` itself; ``idet``
and the ``A``/``B`` values are then unused. The "singular" test uses the
exponents of the F values as computed. The model and the RTL follow the same
operations in the same order; the RTL may schedule independent operations in
any order.

2.9 Passes and frame
--------------------

After the seed, ``PASSES`` passes run. Each pass labels all 8,160 blocks
against the models of the previous pass (the seed's for the first), with the
thresholds of the previous pass (``T_MAX`` for the first), accumulates the
inliers, and solves. The label field written by the last pass and the models
after its solve are sent. The labels that are sent, the parameters and the
inlier counts all belong to the last pass.

Non-live layers are never chosen. A live layer stays live for the whole frame.

3 Frame flow
============

3.1 Sequence
------------

The frame controller runs the following steps for each frame.

==  ==================================================================
#   Step
==  ==================================================================
1   The input unit accepts the frame's 4,080 beats, writes the field
    and feeds the histogram. At the last beat the working set is loaded.
2   The seed waits until the previous frame's parameter packet has left.
3   The seed reads and clears both histograms and sets the models.
4   The first pass waits until the label packet of two frames back has
    left its label buffer.
5   Each pass runs over the field, then the solver updates the models.
6   After the last pass's last field read the input accepts vectors again.
7   After the last solve the parameter packet and then the label packet
    are queued on the output.
==  ==================================================================

Frames alternate between label buffers A and B by frame number, so frame
``N`` is sent while frame ``N + 1`` is processed. The input holds vector
beats from a frame's last beat until the last pass has made its last field
read, because the field holds one frame. Configuration words are accepted
throughout, in stream order.

3.2 Frame errors in the parameter packet
----------------------------------------

The header beat of every parameter packet carries the frame-error counters
of ``ERR_FRAME``: abandoned frames in bits 39:24 and stray beats in bits
55:40, with bits 63:56 zero (interface document, South stream, Parameter
packet). The receiver of the south stream so sees from each packet whether
frames were abandoned or beats dropped since the previous packet, without a
configuration read. The counters are those that a read of ``ERR_FRAME``
returns in the cycle in which the output register loads the header, so an
error counted at the loading edge itself is left to the next header. In
particular, when a stray beat reaches the head of the input buffer in the
cycle in which the header loads, the header carries the count without that
beat, and the next packet's header carries it. A saturated half stays at
65,535 in every later header. ``ERR_FRAME`` itself, its saturation,
configuration reads and status packets are as before, and every other beat
of the packet is unchanged.

The reference model puts into each header the counters after every north
beat up to the frame's last vector beat, in stream order. That matches the
block whenever no error is counted between that beat and the header's
loading edge. Errors in that interval depend on timing, and a bench checks
them against its own count of the errors at the ports.

3.3 Latency
-----------

The frame latency is counted from the edge that accepts the frame's last
vector beat to the edge that accepts the last beat of its parameter packet,
with ``s_ready`` high, whatever the north stream carries. While the
frame's packets wait, status replies take at most one beat between two of
them (interface document, South stream, Transfer). The planned budget at four lanes is given in the
following table against the specification's limit of 20,000 cycles.

=========================================  ==========
Step                                       Cycles
=========================================  ==========
Working set and seed start                 10
Seed: 512 reads of each histogram          530
Eight passes of 2,040 blocks and tail      8 x 2,260
Parameter packet                           20
Total                                      18,640
=========================================  ==========

The tail of a pass is the lane and relabel pipeline (about 16 cycles), the
reduction of the lanes' sums (about 8 cycles) and the solver. The solver
runs 4 x 39 multiplications on one pipelined multiplier and overlaps layer
``k + 1`` with layer ``k``, so it needs about 190 cycles for four live
layers. The workload run's ``FIGURE frame_latency_cycles`` measures the
total.

3.4 Error flags
---------------

From release 1.4 on, ``STATUS`` bits 5, 6 and 7 show whether abandoned
frames, stray beats or dropped configuration writes have been counted since
the core reset, so that a host sees any of them in one read. Each flag is
set by the event that makes its counter count and is cleared only by the
core reset, so it reads 1 exactly while ``ERR_FRAME[15:0]``,
``ERR_FRAME[31:16]`` or ``ERR_CONFIG`` is not zero, saturated or not. The
flags are held beside the counters in the register file and read with the
same timing on both read paths. Release 1.4 identifies itself by revision 2
in the low byte of ``ID``, which reads 0x474D4502. Release 1.3 and earlier
read revision 1 (0x474D4501) and bits 7:5 as zero. The interface document
gives the bits and their timing (Registers, STATUS and Revisions).

4 Resets and modes
==================

4.1 Core reset
--------------

``rst_n`` clears every core register and aborts the frame in progress and
any packet on the south stream. ``n_ready`` and ``s_valid`` are low while the
core is in reset. After the reset ends both histogram macros are cleared in
512 cycles, and ``n_ready`` stays low until the clear is done. The core
leaves reset at the second ``clk`` edge after ``rst_n`` rises, and the first
beat can be transferred at the 515th edge after that one. The field and
label macros keep their contents, which no later frame reads before writing.
The frame number restarts at 0.

4.2 Test-port reset
-------------------

``tp_rst_n`` clears the test-port domain: ``tp_ack`` is low, ``TP_SCRATCH``
and ``TP_STATUS`` return to 0. The core goes on unaffected, and a forwarded
request that the core already holds completes in the core, with its answer
dropped.

4.3 Modes
---------

=====  ========  ===========  ===========  ==================================
Mode   ``clk``   ``tp_clk``   Pins held    Use
=====  ========  ===========  ===========  ==================================
func   7.692 ns  40 ns        all low      Normal operation
scan   20 ns     not used     scan_mode=1  Scan shift and capture
bist   7.692 ns  40 ns        bist_mode=1  Memory BIST at speed
=====  ========  ===========  ===========  ==================================

In ``bist`` mode every macro is switched to its BIST port, ``n_ready`` and
``s_valid`` stay low and the test port works.

5 Memories
==========

The block holds 18 of the kit's SRAM macros, each behind a wrapper that ties
``A_DLY`` and ``B_DLY`` to 1, selects the BIST port in ``bist`` mode, and
captures every read in a register at the macro's pins.

===============================  =====  ===================================
Macro                            Count  Use
===============================  =====  ===================================
RM_IHPSG13_1P_512x64_c2_bm_bist  8      Vector field V0 to V7
RM_IHPSG13_2P_512x32_c2_bm_bist  2      Partial histograms H0 and H1
RM_IHPSG13_1P_256x16_c2_bm_bist  8      Label buffers A and B, four each
===============================  =====  ===================================

Beat ``j`` of a frame is stored in bank ``j mod 8`` at address ``j div 8``.
Label word ``w`` holds blocks ``8w`` to ``8w + 7`` (block ``8w + i`` in bits
``2i+1:2i``) in macro ``w mod 4`` of the frame's buffer at address
``w div 4``.

The two-port macro has no conflict handling, so a read and a write of one
word at the same edge would return undefined data, although the kit's model
returns the old word. The histogram pipeline forwards whole 32-bit words by
word address from both writes in flight, holds ``A_MEN`` low when
``A_ADDR`` equals that edge's ``B_ADDR``, and the seed clears a word one
cycle after reading it. The wrapper asserts that no read and write of one
address meet at an edge.

6 Microarchitecture
===================

6.1 Units
---------

The units and their instance names are listed in the following table.

===============  =============  ==============================================
Unit             Instance       Function
===============  =============  ==============================================
Input            u_input        Beat decode, frame count, field writes, votes
Histogram        u_hist         Two read-modify-write pipelines and the clear
Seed             u_seed         Sum of the partials, peak search, first models
Pass control     u_pass         Block counter, field reads, lane feed
Fit lane         u_lane_N       Prediction, residual, inlier test, sums
Relabel          u_relabel      One 4:1 choice a lane a cycle, label writes
Solver           u_solver       Reduction and the program of 2.8
Output           u_output       Parameter, label and status packets
Registers        u_regs         Register file and working set
Test port        u_tp           Handshake, crossings, test-port registers
Frame control    u_ctrl         The sequence of 3.1
BIST             u_bist         March C- sequencer
===============  =============  ==============================================

6.2 Pass pipeline
-----------------

In cycle ``c`` of a pass lane ``i`` handles block ``c * LANES + i``. The pass
control reads each bank at most once a cycle, because the words of one cycle
are consecutive and so lie in different banks. Each read is captured at the
macro's pins, and a register stage then selects each lane's vector. The
lanes predict with multipliers at the block's centred coordinates, so a
result does not depend on the order of blocks.

The relabel unit receives every lane's residuals. For each lane and each
possible left label it precomputes the choice one cycle ahead, so that the
chain across the lanes is one 4:1 selection a lane in one cycle. The upper
labels come from a one-row buffer of the current pass. The labels return to
the lanes, which accumulate the inliers, and go to the label buffer eight at
a time.

The lanes are spread along the block, so the paths between the lanes and
the central units carry one register stage for each 1.2 mm of wire.

6.3 Solver
----------

The solver reduces the lanes' sums of one layer in an adder tree, converts
them to F, and runs the program of 2.8 on one pipelined 32 x 32 multiplier, one
adder and one reciprocal unit, with the reduction of layer ``k + 1``
overlapping the program of layer ``k``.

7 Clocks
========

``clk`` enters at the middle of the west edge. A buffered trunk runs along
the centre line to the middle of the block and feeds a balanced tree along
the length. Skew must stay within 0.6 ns and insertion delay within 3.0 ns
over all registers and macro clock pins, at every corner. The macros' clock
pins lead the registers near them by 0.2 to 0.3 ns, which helps the read
paths and the hold of the macros' inputs.

In scan mode a clock multiplexer wrapper clocks the test-port registers from
``clk``, taken from the balanced tree, so that every chain shifts on one
clock. Clock gates are the kit's ``sg13g2_slgcp_1`` behind a wrapper with
``scan_mode`` on the test enable. Each reset is released through a two-stage
synchronizer in its own domain, which ``scan_mode`` bypasses.

7.1 Floorplan
-------------

The outline is 4:1, and the core holds standard cells and macros at a
starting utilization of 62%. Synthesis at four lanes gives 2.02 mm2 of cells
and the 18 macros take 1.73 mm2, so the core is 4954.08 x 1220.94 um (323
rows) and the die 4974.24 x 1243.62 um, 6,186,060 um2. Scan flip-flops,
repair buffers and the clock tree bring the routed utilization to about 72%.

The SRAMs line both long edges with their pins towards the core, R0 on the
north strip and MX on the south strip. From west to east the strips are
placed as the following table gives, with a 200 um gap at the centre of each
strip for the stream pins.

=====  ====================================  ==================================
Strip  West of the gap                       East of the gap
=====  ====================================  ==================================
North  V0, V1, H0                            Label buffer A (2 x 2), V2, V3
South  V4, V5, label buffer B (2 x 2)        H1, V6, V7
=====  ====================================  ==================================

Each macro keeps a 40 um band along its pin row at 40% density for the hold
cells of its inputs and its read capture registers. The band between the
strips holds the logic: the test port, BIST sequencer and clock and reset
entry at the west end, the central units beside H0, H1 and the label buffers,
and the lanes half west and half east of the centre.

7.2 Power grid
--------------

The grid has Metal1 rails, Metal5 stripes along the length and TopMetal1
stripes across it. The TopMetal1 stripes are 4 um wide at a 75.6 um pitch,
doubled in the middle 60% of each span between taps where the lanes lie,
and 16 um wide under each tap. The Metal5 stripes are 2 um wide, one every
30.24 um with VDD and VSS in turn. Over each macro, Metal5
stripes at a 15.12 um pitch cross its Metal4 supply pins. Supply enters
through five taps a rail from the chip's TopMetal2 straps on the long centre
line, at 0.1, 0.3, 0.5, 0.7 and 0.9 of the width. The static drop limit is
1.6% a rail at the power-virus power.

8 Test
======

Scan is multiplexed-D, with every flip-flop in 16 chains balanced to within
one flip-flop and stitched in placement order. Memory BIST runs March C- on
all 18 macros in parallel: ``{w0}; up(r0, w1); up(r1, w0); down(r0, w1);
down(r1, w0); {r0}`` with solid backgrounds. The 256-word macros take part
only at addresses below 256. The two-port macros write through port B and
read through port A, so both ports are used. A comparator at each macro sets
its ``BIST_FAIL`` bit on the first mismatch.
