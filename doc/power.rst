.. ===========================================================================
.. power.rst   Power-virus sign-off and static IR drop
.. ===========================================================================

==========================================
Power-virus sign-off of gme
==========================================

1 Virus workload
================

The power virus is the bench run ``test=virus`` on the case
``tests/cases/virus``, which ``model/gen_cases.py`` writes. The host loads
four layer models through the ``MODEL`` registers with ``SEED_CTRL`` =
0xF1, so that all four layers are live, sets ``ERR_MAX``, ``T_MIN`` and
``T_MAX`` to 4095, so that every block stays an inlier, and sets ``PASSES``
to 4 and ``LAMBDA`` to 0x55. One frame then follows, and its fit phase gives
the power window.

1.1 Field
---------

Even lanes carry the word V0 and odd lanes V1, and every lane inverts every
bit of its word from one block to the next block that it processes (block
``b`` to ``b + LANES``). At four lanes every row of the field therefore holds
the same eight columns, repeated: V0, V1, V0, V1, ~V0, ~V1, ~V0, ~V1. The
words are given in the following table.

=====  ===========  ======  ======  ======
Word   Value        vx      vy      err
=====  ===========  ======  ======  ======
V0     0x5A5AA955   341     -342    0x5A5
~V0    0xA5A556AA   -342    341     0xA5A
V1     0x3C3664CC   204     409     0x3C3
~V1    0xC3C99B33   -205    -410    0xC3C
=====  ===========  ======  ======  ======

1.2 Layers
----------

Layers 0 and 1 share the blocks of V0 and ~V0, and layers 2 and 3 those of V1
and ~V1. Within a pair, one layer is planned to take the plain word on one
side of a diagonal of the frame and the inverted word on the other side, and
the other layer the opposite. Each host model is the reference model's own
fit of the blocks planned for its layer, so every layer's prediction sweeps
from one word to its inverse across the frame, in x and in y, and the lanes'
slope products change with every block. The planned sides are given in the
following table, with ``s = 17 (2 xc + 1) + 30 (2 yc + 1)`` and
``d = 17 (2 xc + 1) - 30 (2 yc + 1)``.

=====  ===================  ===================
Layer  Blocks of V0 or V1   Blocks of ~V0 or ~V1
=====  ===================  ===================
0      V0 where s < 0       ~V0 where s >= 0
1      V0 where s >= 0      ~V0 where s < 0
2      V1 where d < 0       ~V1 where d >= 0
3      V1 where d >= 0      ~V1 where d < 0
=====  ===================  ===================

The model then relabels and refits freely. Its slopes, in 1/256 quarter-pel
per block, are given in the following table for the host models, which the
lanes use in pass 1, and for the refit after each pass. The lanes use refit
``p`` in pass ``p + 1``, and refit 4 is the one sent.

=======  ==========================  ==========================  ==========================  ==========================
Models   Layer 0 a1, a2, b1, b2      Layer 1                     Layer 2                     Layer 3
=======  ==========================  ==========================  ==========================  ==========================
Host     -1457, -2488, 1457, 2488    1457, 2660, -1457, -2660    -873, 1490, -1748, 2984     872, -1593, 1747, -3190
Refit 1  -1476, -2391, 1415, 2322    1442, 2667, -1382, -2578    -679, 1124, -1789, 2994     716, -1280, 1780, -3214
Refit 2  -1473, -2325, 1463, 2149    1437, 2657, -1394, -2475    -630, 953, -1775, 2883      698, -1164, 1771, -3127
Refit 3  -1495, -2154, 1515, 1903    1458, 2604, -1427, -2353    -628, 692, -1743, 2771      748, -972, 1755, -3042
Refit 4  -1520, -2079, 1576, 1771    1513, 2578, -1483, -2211    -662, 462, -1713, 2555      799, -738, 1759, -2855
=======  ==========================  ==========================  ==========================  ==========================

Every block is an inlier in every pass. The labels of each pass are given in
the following table, with the number of raster neighbours (block ``b`` and
``b + 1``, of 8,159 pairs) whose labels differ.

====  ============================  ==============
Pass  Labels of layers 0 to 3       Label changes
====  ============================  ==============
1     2,024  1,836  2,236  2,064    7,565
2     1,965  1,829  2,282  2,084    7,474
3     1,947  1,816  2,306  2,091    7,429
4     1,943  1,761  2,336  2,120    7,362
====  ============================  ==============

A block's neighbours in its row belong to the other pair, so the left
penalty weighs alike on both layers of a pair. The upper block carries the
same word, and away from the diagonals its label alternates between the two
layers of the pair from one cycle to the next in every lane, because a lane
alternates between the plain and the inverted word. The relabel unit's
penalty operands therefore switch in most cycles. ``LAMBDA`` = 0x55 has
alternate bits set (0xAA when doubled), and more than 7,300 label changes
remain in every pass.

The generator runs the frame with ``PASSES`` = 1 to 4 and stops ``make
cases`` unless four layers are live, ``LAMBDA`` is not zero, every block is
an inlier in every pass, a1, a2, b1 and b2 are non-zero in every live layer
of the host models and of every refit, every layer takes labels in every
pass with at least 6,120 label changes between raster neighbours, and every
word inverts from block ``b`` to ``b + LANES``. The same checks pass at five
and six lanes.

1.3 Power window
----------------

The power window is the fit phase, from 1,000 cycles after the last vector
beat to the first parameter beat, which the bench prints as
``fit_start_ns`` and ``fit_end_ns``. It opens in pass 1, after the seed, and
holds the rest of the four passes with the solver after each. Sign-off's
bench on the patched copy of release 1.4 (``signoff run signoff/gme_eco.toml
--only lock,design,bench``, all 12 runs passed) gives the window of the
four-pass virus in the following table. The two-pass virus is the case up
to commit 4f8672d, with host models without slopes and ``LAMBDA`` = 0. Its
window comes from the bench's virus run in ``make virus-toggles`` (section
1.4), which gives the four-pass virus the same window as sign-off's bench.

================  =======================  ===========
Virus             Window                   Cycles
================  =======================  ===========
Two passes        43,441 to 74,609 ns      4,052
Four passes       43,441 to 109,300 ns     8,562
================  =======================  ===========

The frame takes 9,570 cycles from the last vector beat to the last
parameter beat, well inside the run's watchdog of 40,000 cycles.

1.4 Activity in the RTL
-----------------------

``make virus-toggles`` runs the virus on the patched RTL and bench in the
simulator with the whole design dumped, and counts with
``scripts/virus_toggles.py`` the bit toggles of each group of signals
inside the window. The two-pass figures were taken on the RTL of ``rtl/``
(commit dc1cc2e), whose lanes and relabel unit the patches leave as they
are, and the four-pass figures are the same on ``rtl/`` and on the patched
copy. The rates per bit and
cycle are given in the following table for both viruses, over all four
lanes. Each lane's products toggle in the four-pass virus.

==========================================  =====  ==========  ===========
Signals                                     Bits   Two passes  Four passes
==========================================  =====  ==========  ===========
``product_ax``, ``product_bx``              736    0           0.306
``product_ay``, ``product_by``              736    0           0.010
``total_x``, ``total_y``                    736    0.311       0.488
``difference_x``, ``difference_y``          480    0.478       0.554
``block_vx``, ``block_vy``, ``block_err``   128    0.895       0.900
Penalty operands of the relabel             448    0           0.187
Cost sums of the relabel                    448    0.336       0.335
Field capture registers (``rdata``)         512    0           0
==========================================  =====  ==========  ===========

Two groups still toggle little. The products ``a2 yc`` and ``b2 yc`` change
only when a lane moves to the next row, once every 30 cycles at four lanes,
because ``yc`` is the same along a row. The field banks' capture registers
do not toggle at all: words ``j`` and ``j + 8`` of one bank lie four cycles
apart in the same lanes, so they are equal, every address of a bank holds
the same word, and every read returns it. The lanes' input registers
behind the capture (``block_vx``, ``block_vy``, ``block_err``) invert in
every cycle of a pass, 0.90 per bit and cycle over a window that also holds
the solver's tails. The macros count at one access a cycle
through the limits in any case (section 1.5).

Sections 2 and 3 give both viruses on release 1.5's layout.

1.5 Macros
----------

On release 1.5's layout the power check takes the activity of every one of
the netlist's 550,948 pins, clock pins included, from the simulation of the
window. Glitches are not counted, since the activity comes
from a simulation without cell delays.

Each macro adds its characterized power at one access per cycle at 130 MHz
on top of its simulated accesses, from the largest access energy in its
Liberty, a write with read enabled. The figures are given in the following
table.

======================================  =========  ==========  ==========
Macro                                   Count      Each        All
======================================  =========  ==========  ==========
``RM_IHPSG13_1P_512x64_c2_bm_bist``     8          11.9 mW     95.2 mW
``RM_IHPSG13_1P_256x16_c2_bm_bist``     8          2.65 mW     21.2 mW
``RM_IHPSG13_2P_512x32_c2_bm_bist``     2          12.4 mW     24.8 mW
Total                                   18                     141.2 mW
======================================  =========  ==========  ==========

2 Power
=======

Sign-off's power check reads the final netlist with its extracted wires at
the typical corner. The power over the window on release 1.5's layout
(layout new1, commit 8f4632d) is given in the following table for the
four-pass virus (run new1-ir-v2) and the two-pass virus (run new1-ir). The
macros' part holds the characterized power of section 1.5 and their
simulated accesses.

=====================  ==============  ==============
Part                   Four passes     Two passes
=====================  ==============  ==============
Sequential cells       110.9 mW        111.6 mW
Combinational cells    36.1 mW         32.2 mW
Clock tree             34.5 mW         34.5 mW
Macros                 145.3 mW        145.3 mW
Leakage                0.1 mW          0.1 mW
Total                  326.8 mW        323.6 mW
=====================  ==============  ==============

The four-pass virus adds 3.9 mW in the combinational cells, where the
lanes' products, the adders of the predictions and the relabel penalty
lie, and 0.7 mW less in the sequential cells. The 3,399 spare cells take
about 2.3 mW, nearly all of it the clock pins of the 330 spare flip-flops.

3 Static IR drop
================

The chip's TopMetal2 straps feed five taps a rail on TopMetal1, on the
block's long centre line at 0.1, 0.3, 0.5, 0.7 and 0.9 of the die width
(doc/integration.rst gives the coordinates). Sign-off's IR check takes
those ten points as ideal sources and nothing else.

The specification's limit is 24 mV (2%) a rail at 1.25 times the virus
power. Static drop scales with the current, so at the virus power itself
the limit is 2% / 1.25 = 1.6%, 19.2 mV of 1.2 V, which is the figure that
sign-off checks. The results on release 1.5's layout are given in the
following table, with the drop at 1.25 times the virus power worked out
from them.

=====  ============  ===============  ===============  ===================  ==========================
Rail   Virus         Virus power      Limit            At 1.25 times        Worst point
=====  ============  ===============  ===============  ===================  ==========================
VDD    Four passes   1.51%, 18.1 mV   1.6%, 19.2 mV    1.89%, 22.7 mV       east end, x 4,954 um
VDD    Two passes    1.50%, 18.0 mV   1.6%, 19.2 mV    1.88%, 22.5 mV       east end, x 4,954 um
VSS    Four passes   1.42%, 17.1 mV   1.6%, 19.2 mV    1.78%, 21.3 mV       centre, x 1,971 um
VSS    Two passes    1.42%, 17.0 mV   1.6%, 19.2 mV    1.77%, 21.3 mV       centre, x 1,971 um
=====  ============  ===============  ===============  ===================  ==========================

The worst point of VDD lies at the east end beyond the fifth tap (y 953
um), in lane 3's delay registers, which the supply reaches from one side
alone. The worst point of VSS is a leaf buffer of the solver's clock tree
in the centre, midway between the second and third taps (y 903 um), where
the logic is densest. The four-pass virus raises the drop by 0.1 mV at both
worst points, because its extra power lies in the lanes and the relabel
unit, spread along the length.

The maps below draw the drop of run new1-ir-v2 at every supply pin, blue
for none and red for 19.2 mV, with the taps as black squares, the worst
point as a white cross and the colour scale in mV underneath.
``scripts/ir_map.py`` draws them from the check's voltage files.

.. image:: ../runs/ir_final_vdd.png
.. image:: ../runs/ir_final_vss.png

4 Grid changes
==============

Each change of the grid, with the drop of both rails before and after it
and the timing of the layout that carried it, is given in the following
table. runs/power_grid.rst records the diagnosis and the maps of each step.

=====  =================================================  =================  =================  ======================
No.    Change                                             VDD                VSS                Timing after
=====  =================================================  =================  =================  ======================
0      Grid of commit dc7f09c (layout pgrid, base of      2.37%, 28.4 mV     2.30%, 27.6 mV     lay2: setup -0.351 ns
       lay2)                                                                                    by sign-off
1      Full-length Metal5 stripes between rails, 16 um    1.23%, 14.7 mV     1.19%, 14.3 mV     pgrid3: +0.18 ns by
       TopMetal1 under each tap (layout pgrid3)                                                 the flow
2      Change 1 with the rail stacks of two cuts a layer  1.48%, 17.7 mV     1.37%, 16.4 mV     lay5-full: setup
       and the fitted wire estimates (layout lay5)                                              +0.188 ns, hold
                                                                                                +0.080 ns by sign-off
---    None for release 1.5: the grid of change 2 under   1.51%, 18.1 mV     1.42%, 17.1 mV     new1-quick: setup
       the four-pass virus (layout new1)                                                        +0.153 ns, hold
                                                                                                +0.090 ns by sign-off
=====  =================================================  =================  =================  ======================

The drop under the four-pass virus stays within 1.6% on both rails, so the
grid was not changed for it.

5 Hot spots
===========

On release 1.5's layout the hot spots are the east end beyond the fifth
tap for VDD and the centre, midway between the second and third taps, for
VSS (section 3). No cells were spread for the drop.

The stacks from the rails to TopMetal1 have two cuts a layer in lay5, for
routing room, against ten or more in pgrid3. An estimate before the change
put their cost at about 0.5 mV, which was wrong. Trial e4 rebuilt lay5's
scripts with the full stacks and nothing else changed (commit 4b30fd4 with
``-max_columns 2`` removed), and sign-off's IR check alone
(``--only ir``) read the following drop on it.

=======  ====================  ====================  =================
Rail     lay5, two cuts        e4, full stacks       Difference
=======  ====================  ====================  =================
VDD      1.48%, 17.7 mV        0.90%, 10.8 mV        6.9 mV
VSS      1.37%, 16.4 mV        0.85%, 10.2 mV        6.2 mV
=======  ====================  ====================  =================

Most of the drop of lay5 is therefore in the stacks' vias, not in the
stripes. The full stacks block the upright tracks under every TopMetal1
stripe, and e4's global routing ended with an overflow of 980, 653 of it
on Metal2 and Metal4, against 241 on lay5. Timing of e4 was not judged.
