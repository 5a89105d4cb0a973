.. ===========================================================================
.. power.rst   Power-virus sign-off and static IR drop
.. ===========================================================================

==========================================
Power-virus sign-off of gme
==========================================

1 Virus workload
================

The power virus is the bench run ``test=virus``. The host writes four layer
models and sets ``ERR_MAX``, ``T_MIN`` and ``T_MAX`` to 4095, so that every
block stays an inlier of every layer, and the field inverts every bit of
every vector from one block to the next block of the same lane. Two
fit-relabel passes then run with four live layers. The labels move among the
four layers, so the relabel choice, the lanes' sums and the solver all
switch on every cycle.

The power window is the fit phase, from 1,000 cycles after the last vector
beat to the first parameter beat, which the bench prints as
``fit_start_ns`` and ``fit_end_ns`` (43,441 to 74,609 ns of the run, 31.2 us
or 4,052 cycles). The simulation gives the activity of every one of the
netlist's 550,765 pins, clock pins included (run spare-record, release
1.3's layout). Glitches are not counted, since the
activity comes from a simulation without cell delays.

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
the typical corner. The power over the window of run spare-record (release
1.3's layout, commit a06c76e) is given in the following table, with that of
run lay5-full (layout lay5, commit b14c1b6, kept by releases 1.1 and 1.2).
The macros' part holds the characterized power of section 1 and their
simulated accesses.

=====================  ==============  ==============
Part                   spare-record    lay5-full
=====================  ==============  ==============
Sequential cells       110.8 mW        108.9 mW
Combinational cells    30.2 mW         31.0 mW
Clock tree             33.7 mW         31.2 mW
Macros                 145.3 mW        145.3 mW
Leakage                0.1 mW          0.1 mW
Total                  320.0 mW        316.4 mW
=====================  ==============  ==============

The 3,399 spare cells take 2.30 mW in the sequential and combinational
parts, nearly all of it the clock pins of the 330 spare flip-flops, and
0.5 uW of leakage. The tree's buffers that drive them are in the clock
tree's part.

3 Static IR drop
================

The chip's TopMetal2 straps feed five taps a rail on TopMetal1, on the
block's long centre line at 0.1, 0.3, 0.5, 0.7 and 0.9 of the die width
(doc/integration.rst gives the coordinates). Sign-off's IR check takes
those ten points as ideal sources and nothing else.

The specification's limit is 24 mV (2%) a rail at 1.25 times the virus
power. Static drop scales with the current, so at the virus power itself
the limit is 2% / 1.25 = 1.6%, 19.2 mV of 1.2 V, which is the figure that
sign-off checks. The result of run spare-record is given in the following
table, with the drop at 1.25 times the virus power worked out from it.

=====  =============  ===============  ===================  ==========================
Rail   Virus power    Limit            At 1.25 times        Worst point
=====  =============  ===============  ===================  ==========================
VDD    1.50%          1.6%, 19.2 mV    1.88%, 22.5 mV       centre, x 2,091 um
       18.0 mV
VSS    1.44%          1.6%, 19.2 mV    1.80%, 21.6 mV       centre, x 2,086 um
       17.3 mV
=====  =============  ===============  ===================  ==========================

Both worst points lie in the centre unit's band at y 352 to 355 um, midway
between the second and third taps and next to the south label buffer, where
the logic is densest. On lay5 they lay at the east end beyond the fifth tap,
at 17.7 and 16.4 mV.

The maps below draw the drop of run spare-record at every supply pin, blue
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
=====  =================================================  =================  =================  ======================

5 Hot spots
===========

On lay5 the densest logic and the clock buffers midway between taps were
not the hot spots, as the following figures of run lay5-full show. On
release 1.3's layout they are (section 3). On lay5 the worst clock buffer of VDD is the one at
the east end (17.7 mV), and the worst of VSS, ``clkbuf_19_34__f_clk`` at
the west end, reads 16.3 mV. Near x 2,000 um, midway between the second
and third taps, the worst VDD pin reads 16.6 mV and the worst VSS pin, a
clock buffer, 16.3 mV. No cells were spread for the drop.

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
