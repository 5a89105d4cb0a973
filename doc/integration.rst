.. ===========================================================================
.. integration.rst   Notes for chip integration of gme
.. ===========================================================================

==================================
Ischitella-GME integration notes
==================================

1 Placement in the chip
=======================

``gme`` is a flat hard block of 4974.24 x 1243.62 um, 4:1, with its long
edges shared with the block matcher on the north side and the interpolator
on the south side. The north stream pins lie at the centre of the north
edge, the south stream pins at the centre of the south edge, and ``clk``,
the resets, ``bist_mode``, the test port and the scan pins on the west edge,
with ``clk`` at its middle. The block uses Metal1 to TopMetal1. TopMetal2
belongs to the chip and the block draws nothing on it.

2 Supply
========

The block's supply grid ends in TopMetal1 stripes across its width. The chip
feeds each rail, VDD and VSS, through five taps from its TopMetal2 straps on
the block's long centre line, at 0.1, 0.3, 0.5, 0.7 and 0.9 of the width.
The specification's static drop limit is 2% a rail at 1.25 times the
power-virus power, and the block's own share is 1.6% at the virus power
itself. A chip that adds its own drop above the taps must share that limit
between the levels, since their drops add.

3 Clocks and resets
===================

The following table gives the clocks at the block's pins.

=======  ==========  ========================================================
Clock    Period      Note
=======  ==========  ========================================================
clk      7.692 ns    130 MHz in ``func`` and ``bist``; 20 ns in ``scan``
tp_clk   40 ns       Asynchronous to ``clk``; not used in ``scan``
=======  ==========  ========================================================

The tree inside the block is built for skew within 0.6 ns and insertion
delay within 3.0 ns at every corner, so that its ports balance with the
neighbours. Each reset is asserted asynchronously and released through a
two-stage synchronizer in its own domain. ``bist_mode`` and ``scan_mode``
may change only while both resets are asserted.

4 Port budgets
==============

The following table gives the external delays that the block was closed
against, counted from the mean clock arrival at its registers.

===============  ==========  =====================================
Ports            Clock       External delay, in and out
===============  ==========  =====================================
n_*              clk         3.1 ns
s_*              clk         3.5 ns
tp_*             tp_clk      20 ns
scan_*           clk         8 ns, in ``scan`` mode
===============  ==========  =====================================

Every output comes from a register, and ``n_ready`` and ``s_ready`` are
registered on their side of the block. Inputs are driven by
``sg13g2_buf_4`` and outputs carry 10 fF in the block's constraints.

5 Test
======

Scan is multiplexed-D in 16 chains from ``scan_in[15:0]`` to
``scan_out[15:0]``, shifted with ``scan_en`` at 50 MHz on ``clk`` with
``scan_mode`` held at 1. Memory BIST is started and read through the test
port in ``bist`` mode (interface, ``BIST_CTRL``, ``BIST_FAIL`` and
``BIST_STATE``).

6 Views
=======

``make views`` writes the hand-off views into ``build/views``: the GDS, the
LEF abstract, Liberty at the slow, typical and fast corners, the final
netlist, SPEF for each corner and the SDC of each mode. Figures that rest on
the SRAMs' abstract or typical-only views are estimates.
