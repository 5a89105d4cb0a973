.. ===========================================================================
.. power_grid.rst   IR drop at the five taps, diagnosis
.. ===========================================================================

===========================
Power grid at the five taps
===========================

1 Cause
=======

At 316 mW the block draws 263 mA, 52.7 mA a tap. OpenROAD's static
analysis of layout ``base`` (the present grid, sources at the ten tap points
of the sign-off configuration, uniform activity scaled to 316 mW) gives a
drop near each tap of 5.6 mV at the closest cells and 21 to 23 mV at the top
and bottom of the tap's own column, against 27.6 mV at the worst point midway
between taps. The spreading around each single-point tap is therefore about
80% of the drop, and the lateral drop along the length about 20%.

The built grid explains it. The core Metal5 stripes of the script are not in
the layout: VDD has no Metal5 stripe in the logic band at all, and VSS has
only 23 um pieces between the paired TopMetal1 stripes. The only conduction
along the length between the strips is the Metal1 rails, which join the
TopMetal1 stripes through stacks of about 9 ohm (ten cuts of 20 ohm on each
of Via1 to Via4, four cuts of 4 ohm on TopVia1). The doubled TopMetal1
stripes in the middle of each span run across the length and carry none of
the lateral current.

2 Estimates
===========

Each figure is OpenROAD's analysis scaled to 316 mW and calibrated by the
factor 1.018 that brings the present grid's VDD figure to the 28.1 mV that
sign-off run full2 measured. They are estimates, not sign-off figures.

============================================  ==========  ==========
Grid                                          VDD         VSS
============================================  ==========  ==========
Present grid, layout base                     28.1 mV     27.7 mV
Metal5 stripes set per net at 15.12 um        27.9 mV     27.6 mV
============================================  ==========  ==========

The second row changed only the offsets of the core Metal5 stripes. The grid
builder still cut them to the same short pieces, so the drop did not move.

3 Grid changes
==============

Each grid change is judged by sign-off's IR check on a routed layout with
the five taps a rail (``signoff run signoff/gme.toml -D run=NAME --only ir``)
at the virus power of that run. The maps below draw the drop at every supply
pin on one colour scale, 0 to 28.4 mV from blue to red, with the taps as
black squares and the worst point as a white cross. ``scripts/ir_map.py``
draws them from the check's ``ir/NET.voltage.csv``.

The changes and their figures are given in the following table.

=====  ==============================================  ===========  ===========  ==============
No.    Change                                          VDD          VSS          Run
=====  ==============================================  ===========  ===========  ==============
0      Grid of commit dc7f09c                          2.37%        2.30%        pgrid-ir-base
                                                       28.4 mV      27.6 mV
1      Metal5 stripes built between rails, a stripe    1.23%        1.19%        pgrid3-ir
       every 30.24 um; TopMetal1 16 um wide under      14.7 mV      14.3 mV
       each tap
=====  ==============================================  ===========  ===========  ==============

Change 1 has two parts. The second grid's Metal5 stripes had been cut
wherever they met a rail's stack under a TopMetal1 stripe, since the grid
builder treats the wires it has already built as obstructions, whatever
their net. Centred midway between two rails, each stripe now runs the full
length and joins every TopMetal1 stripe of its net. VDD and VSS alternate
every 30.24 um, so each net has a stripe every 60.48 um; stripes at half
that pitch quadrupled the global router's overflow in the lanes. Second,
each tap feeds 53 mA into one stripe, so the stripe under each tap is 16 um
wide over the full height instead of 4 um. The worst point of VDD moved
from the label macros at the south edge to the dense logic midway between
the second and third taps (``rebuffer25727`` at 2,085.6 and 861.4 um); VSS's
stays at the south edge of label macro ``g_label_buffer[1].g_label[2]``.

.. image:: ir_base_vdd.png
.. image:: ir_grid1_vdd.png
.. image:: ir_base_vss.png
.. image:: ir_grid1_vss.png

Both changes were built in layout ``pgrid3`` from the rail stacks of ten
cuts of commit dc7f09c. The project's layout takes them with the stacks of
two cuts a layer of commit 7682116 (layout ``lay5``), whose timing and drop
sign-off judges in its whole run.

4 Open
======

The whole sign-off run on layout lay5 (runs/closure_3.rst) reads VDD 1.48%
(17.7 mV) and VSS 1.37% (16.4 mV), both at the east end beyond the fifth
tap, with setup +0.188 ns and hold +0.080 ns. That is 1.5 mV of margin on
VDD. The grid has not been tried with stacks of more cuts on the final
placement, so how much of the 3.0 mV over pgrid3 the stacks take is not
known. doc/power.rst collects the grid changes and the final maps.

5 Release 1.5
=============

Release 1.5's virus drives the lanes' slope products and the relabel
penalty, which the earlier virus left at rest. On layout new1, the grid of
change 2 unchanged, sign-off's IR check read the following drop for both
viruses (runs/release_1_5.rst, section 4).

==========  =================  =================  =================
Rail        new1-ir, two       new1-ir-v2, four   new2-ir, four
            passes             passes             passes, 4 cuts
==========  =================  =================  =================
VDD         1.50%, 18.0 mV     1.51%, 18.1 mV     1.35%, 16.2 mV
VSS         1.42%, 17.0 mV     1.42%, 17.1 mV     1.29%, 15.5 mV
Power       323.6 mW           326.8 mW           324.2 mW
==========  =================  =================  =================

The drop stays within 1.6%, so the grid was not changed. Trial new2, run
beside new1 in case the virus had raised the drop past the limit, took the
rail stacks from two to four cuts a layer and gained 1.6 to 1.9 mV, at a
global-route overflow of 128 against 38, and is not part of the release.
