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

1.1 Pins
--------

Every signal pin keeps the layer, place and size that it had in release
1.2, which in turn kept those of release 1.1. The pin script places them
from ``flow/pins.txt``, written from release 1.2's DEF, and sign-off's
frozen check compares the pins, their order and the outline with release
1.2's DEF. The stream pins lie within 90 um of the centre of their edge and
the west pins within 300 um of the middle of the west edge, with the data,
address and scan buses together and in order. The following table gives the
pin centres. Positions are x on the north and south edges and y on the west edge, in um
from the die's lower left corner, and for a bus they are those of the bit
named first and the bit named last. Each pin is a 0.2 x 0.72 um shape whose
centre lies 0.36 um inside the die edge.

=================  =====  ======  =========  =========  ======
Pins               Side   Layer   First      Last       Pitch
=================  =====  ======  =========  =========  ======
n_data[63:0]       north  Metal2  2397.78    2450.70    0.84
n_kind[1:0]        north  Metal2  2452.38    2451.54    0.84
n_ready            north  Metal2  2453.22
n_valid            north  Metal2  2454.06
s_data[63:0]       south  Metal2  2397.78    2450.70    0.84
s_kind[1:0]        south  Metal2  2452.38    2451.54    0.84
s_last             south  Metal2  2453.22
s_ready            south  Metal2  2454.06
s_valid            south  Metal2  2454.90
rst_n              west   Metal3  322.08
tp_wdata[31:0]     west   Metal3  383.52     413.28     0.96
tp_rdata[31:0]     west   Metal3  513.12     542.88     0.96
scan_en            west   Metal3  612.96
clk                west   Metal3  621.60
scan_mode          west   Metal3  694.56
bist_mode          west   Metal3  699.36
tp_addr[7:0]       west   Metal3  702.24     708.96     0.96
tp_err             west   Metal3  752.16
tp_we              west   Metal3  764.64
tp_req             west   Metal3  779.04
tp_ack             west   Metal3  783.84
tp_clk             west   Metal3  807.84
tp_rst_n           west   Metal3  817.44
scan_in[15:0]      west   Metal3  891.36     905.76     0.96
scan_out[15:0]     west   Metal3  906.72     921.12     0.96
=================  =====  ======  =========  =========  ======

A later layout keeps these positions as long as it places the pins from
the same table.

2 Supply
========

The block's supply grid ends in TopMetal1 stripes, 4.0 um wide at a
75.6 um pitch, that run across the whole height of the core. The stripe
under each tap is 16 um wide. The abstract shows every stripe as a pin of
its net. The chip feeds each rail, VDD
and VSS, through five taps from its TopMetal2 straps on the block's long
centre line, at 0.1, 0.3, 0.5, 0.7 and 0.9 of the width. Each tap lands on
the TopMetal1 stripe of its net nearest that point, as the following table
gives (sign-off configuration, matching the stripes of release 1.5's
layout).

=====  ========  ===========  ===========  ===========
Tap    Place     VDD x (um)   VSS x (um)   y (um)
=====  ========  ===========  ===========  ===========
1      0.1       520.38       482.58       621.81
2      0.3       1503.18      1465.38      621.81
3      0.5       2485.98      2523.78      621.81
4      0.7       3468.78      3506.58      621.81
5      0.9       4451.58      4489.38      621.81
=====  ========  ===========  ===========  ===========

TopMetal2 runs horizontally in the kit, so the chip is expected to run one
VDD and one VSS strap along the block close to its centre line, and to drop
TopVia2 from each strap onto the five stripes of its net in the table. The
sign-off analysis takes each tap as a point at the stripe's centre on the
centre line, where it covers the 16 um width of the stripe, so the strap's
TopVia2 array should cover that width too. A chip that joins more stripes lowers the block's drop, but the
block's figures assume these five taps.

The specification's static drop limit is 2% a rail at 1.25 times the
power-virus power, and the block's own share is 1.6% at the virus power
itself. A chip that adds its own drop above the taps must share that limit
between the levels, since their drops add. The power at the power virus and
at the workload is given with the power-virus IR map in the power document
(``doc/power.rst``).

3 Clocks and resets
===================

3.1 Clocks
----------

The following table gives the clocks at the block's pins.

=======  ==========  ========================================================
Clock    Period      Note
=======  ==========  ========================================================
clk      7.692 ns    130 MHz in ``func`` and ``bist``, 20 ns in ``scan``
tp_clk   40 ns       Asynchronous to ``clk``, not used in ``scan``
=======  ==========  ========================================================

The tree inside the block is built for skew within 0.6 ns and insertion
delay within 3.0 ns at every corner, so that its ports balance with the
neighbours. The following table gives the routed tree of the delivered
layout, release 1.5's (layout new1, commit 8f4632d). The project's clock
script measured it on the extracted wires (``make clock-check
CLOCK_STAGE=6_final``) over the 22,761 register and 40 macro clock pins on
``clk``. Insertion delay is the latest arrival from the ``clk`` pin, skew
the larger spread of the late or the early arrivals, and the mean the
average late arrival at the registers, all with the OCV derates.

=========  =========  ===============  ======================
Corner     Skew (ns)  Insertion (ns)   Mean at registers (ns)
=========  =========  ===============  ======================
slow       0.452      2.563            2.383
typical    0.279      1.667            1.557
fast       0.177      1.151            1.083
=========  =========  ===============  ======================

The port budgets of section 4 count from the mean arrival at the block's
registers, so the chip's tree must treat the ``clk`` pin as a sink whose
registers see the edge later by the mean in the table.

3.2 Resets and modes
--------------------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. Its domain leaves reset at the second edge
of its own clock after the pin rises, so that clock must run. The following
rules hold at the ports.

- While ``rst_n`` is asserted ``n_ready`` and ``s_valid`` are low. The core
  reset aborts the frame in progress and any south packet part way, so the
  interpolator must drop a packet that ends without ``s_last``, or be reset
  with the block. After the reset ``n_ready`` stays low while the histogram
  macros are cleared (specification, section 4.1), and the frame number
  restarts at 0.
- ``tp_rst_n`` resets the test port alone, and the core goes on. ``tp_ack``
  is low while it is asserted, and the first request for the core after it
  is forwarded at the sixth ``tp_clk`` edge after ``tp_rst_n`` rises at the
  earliest (interface document, section 4.2). ``tp_clk`` may stop while
  ``tp_rst_n`` is held asserted, and the core works without it, but memory
  BIST is started and read only through the test port.
- A test-port request for the core that meets a core reset ends with
  ``tp_err`` = 1 and is counted in ``TP_STATUS``. The host repeats it.
- ``scan_mode`` and ``bist_mode`` are static. They may change only while
  both ``rst_n`` and ``tp_rst_n`` are asserted, and the resets are released
  after them.
- In ``scan`` mode both reset synchronizers are bypassed, so ``rst_n`` and
  ``tp_rst_n`` act at once and are timed as ``clk`` inputs, and the
  test-port registers run on ``clk``.

4 Port budgets
==============

The following table gives the external delays that the block was closed and
is signed off against, in ns as maximum / minimum on the named clock,
counted from the mean clock arrival at its registers.

===========================================  ==================  ==================
Ports                                        ``func``, ``bist``  ``scan``
===========================================  ==================  ==================
n_valid, n_kind, n_data                      clk 3.1 / 0.1       clk 3.1 / 0.1
n_ready                                      clk 3.1 / 0.0       clk 3.1 / 0.0
s_ready                                      clk 3.5 / 0.1       clk 3.5 / 0.1
s_valid, s_data, s_kind, s_last              clk 3.5 / 0.0       clk 3.5 / 0.0
tp_req, tp_we, tp_addr, tp_wdata             tp_clk 20 / 0.1     clk 8.0 / 0.1
tp_ack, tp_rdata, tp_err                     tp_clk 20 / 0.0     clk 8.0 / 0.0
scan_in                                      clk 3.077 / 0.038   clk 8.0 / 0.1
scan_out                                     clk 3.077 / 0.0     clk 8.0 / 0.0
scan_en                                      held at 0           clk 8.0 / 0.1
rst_n, tp_rst_n                              asynchronous        clk 8.0 / 0.1
scan_mode, bist_mode                         static              static
===========================================  ==================  ==================

The scan ports have 40% of the ``clk`` period on each side in every mode.
Outside ``scan`` each reset's assertion is timed from its pin to its
synchronizer within one core period, and its release may come at any time.
Every output comes from a register, and ``n_ready`` and ``s_ready`` are
registered on their side of the block. Inputs are driven by
``sg13g2_buf_4`` and outputs carry 10 fF in the block's constraints.

5 Test
======

5.1 Scan
--------

Scan is multiplexed-D in 16 chains, chain ``k`` from ``scan_in[k]`` to
``scan_out[k]``. The layout stitches them after global placement, so the
synthesized netlist has none. On the delivered layout (layout new1) the
chains hold 22,550 flip-flops, 1,410 in chains 0 to 5 and 1,409 in each of
the others. Each chain takes a
horizontal band of the core, chain 0 the southernmost, and both its ends
lie near the west edge.
Every chain ends on a flip-flop with a reset, so ``scan_out`` is known once
a reset has acted, in every mode.

To shift, hold ``scan_mode`` at 1 and ``bist_mode`` at 0, set both resets
high and ``scan_en`` to 1, and run ``clk`` at 20 ns (50 MHz). ``tp_clk`` is
not used. The project's shift simulation changes ``scan_in`` and samples
``scan_out`` at the falling edge of ``clk``. On the same layout it shifts a
pattern through all 16 chains of the final netlist (``make scan-shift``),
and no capture cycle has been simulated.

Scan does not reach the 330 spare flip-flops, which are the only
flip-flops of the block outside the chains.

5.2 Memory BIST
---------------

Memory BIST runs March C- on all 18 macros in parallel through their BIST
ports, at 130 MHz. It is started and read through the test port, because the
north stream is held in ``bist`` mode. The procedure is as follows.

1. With ``rst_n`` and ``tp_rst_n`` asserted, set ``bist_mode`` to 1, then
   release both resets with ``clk`` at 7.692 ns and ``tp_clk`` running.
2. Write 1 to ``BIST_CTRL``. A request that still meets the core reset ends
   with ``tp_err`` = 1 and is repeated.
3. Read ``BIST_STATE`` until its done bit is set. The done bit is set at
   most 5,130 core cycles (39.5 us) after the core takes the write to
   ``BIST_CTRL``, which covers the 5,120 operations of March C- and the
   pipeline.
4. Read ``BIST_FAIL``. Zero means that all 18 macros passed.
5. Assert both resets, set ``bist_mode`` to 0 and release the resets.

A core reset stops a running BIST and clears both result registers, so
``BIST_FAIL`` must be read before the resets of step 5. The registers are
given in the following table, as the interface document defines them.

=========  ===========  ======================================================
Address    Name         Content
=========  ===========  ======================================================
0x30       BIST_CTRL    [0] start, in ``bist`` mode only, reads 0
0x31       BIST_FAIL    [17:0] one bit a failing macro: [7:0] field banks V0
                        to V7, [15:8] label macros (buffer A 8 to 11, buffer
                        B 12 to 15), [17:16] histogram macros H0 and H1
0x32       BIST_STATE   [0] running, [1] done
=========  ===========  ======================================================

6 Spare cells
=============

The block carries 3,399 spare cells in 177 clusters for changes in the
metal layers alone. Their plan, content and spacing are derived in
flow/README.rst (section 8), and runs/gme_spares.png shows them on the
layout. Every spare cell's instance name starts with ``spare_``, followed by
its cluster (``spare_gNNN`` general, ``spare_cNNN`` control), its cell and an
index, as in ``spare_g012_nand2_1_0``. Every input is tied low through a tie
cell of its own cluster and every output is open, so the spares hold
constant values and draw leakage alone, except the 330 spare flip-flops,
whose clock pins are on the clock tree and are held in reset. The
following table gives the spare cells by type and by region along the
length. A cluster counts in the region of its west edge. The general
clusters stand where release 1.3 placed them, and the 12 control clusters
follow the output register, inside the centre.

==================  =========  =========  =========  =========  =========  =========  =========
Cell                West end   Lane 0     Lane 1     Centre     Lane 2     Lane 3     Total
==================  =========  =========  =========  =========  =========  =========  =========
General clusters    5          26         18         72         18         26         165
Control clusters    0          0          0          12         0          0          12
``dfrbp_1``         10         52         36         144        36         52         330
``mux2_1``          5          26         18         96         18         26         189
``a21o_1``          0          0          0          96         0          0          96
``a21oi_1``         5          26         18         72         18         26         165
``o21ai_1``         5          26         18         72         18         26         165
``nand3_1``         5          26         18         72         18         26         165
``nor3_1``          5          26         18         84         18         26         177
``nand2_1``         10         52         36         144        36         52         330
``nor2_1``          10         52         36         156        36         52         342
``nand3b_1``        0          0          0          12         0          0          12
``nand2b_1``        0          0          0          12         0          0          12
``nor4_1``          0          0          0          12         0          0          12
``buf_2``           10         52         36         156        36         52         342
``inv_2``           10         52         36         144        36         52         330
``tielo``           20         104        72         360        72         104        732
Cells               95         494        342        1632       342        494        3399
==================  =========  =========  =========  =========  =========  =========  =========

No spare cell is in use. Release 1.4 made the error flags of ``STATUS`` by
a metal-only change on release 1.3 with 48 spares in 12 clusters near the
register file, and release 1.5 carries that change in its RTL.

A later spare plan should change the following, from what that change met
(runs/eco_release_1_4.rst).

- The reply queue's read mux in the output unit and the register file's
  read mux hold the nets that an ECO of the register map cuts. No cluster
  lay inside them: the nearest general clusters stand in rows about 150 um
  apart (y = 469, 620 and 767 um), so every AND-OR sat 60 to 260 um of wire
  from its cut, and 13 attempts went into finding cuts whose slack could
  pay for that wire. Rows of general clusters at half that pitch over those
  two units, or clusters placed at the read muxes' own cells, would put an
  AND-OR within 30 um of every cut.
- Every new decode that fans out to more than one cluster needed a spare
  buffer beside its gate (a ``nor2_1`` took 1.3 to 1.5 ns to drive 110 fF).
  Clusters near decodes should hold a ``buf_4`` as well as the two
  ``buf_2``.
- Seven of the spares nearest the register file were shut in by the base
  wiring on Metal2 above their outputs. The base routing should keep a
  track free over each spare output pin, for example with a routing
  blockage on Metal2 over the pin that is removed before an ECO.

``scripts/spare_cells.py --def DEF --at X Y`` (or ``--instance NAME``) lists
the nearest unused spares of each type with their distances. The spare
cells take 44,188 um2, 1.6% of the standard-cell area.

7 Views
=======

``make views`` writes the hand-off views of the routed layout into
``build/views``. It copies the GDS, the final netlist and the constraints
that the layout closed against (``gme.sdc``). It then runs one session a
corner, at slow, typical and fast, which extracts the routed wires with the
kit's rules into ``gme_CORNER.spef``, with the capacitance scaled by 1.12 at
the slow corner and 0.88 at the fast one as sign-off scales it, and writes
the Liberty timing model ``gme_CORNER.lib``. The sessions read the
constraints without their ``set_driving_cell`` lines, because those name
the slow library and would enter every arc of the model. The typical
session also writes the LEF abstract ``gme.lef`` and the netlist with
supply pins ``gme_pg.v``.

The chip places the block from the abstract and times it as one cell from
the model of each corner. The sessions set the clocks' source latency to
zero and propagate them, so the arcs from ``clk`` and ``tp_clk`` hold the
tree's insertion delay. The abstract blocks every layer that the block uses
over its whole area, so chip wires cross it on TopMetal2 alone.

The model has the following limits.

- It holds one mode, the functional constraints as the layout closed them,
  with ``scan_mode`` at 0 and with ``scan_en`` and ``bist_mode`` free at the
  scan ports' budget. Timing at the ports in ``scan`` and ``bist`` mode
  rests on the budgets of section 4, which sign-off checks on the block.
- Each corner's model comes from a session of its own and holds that
  corner alone, so hold at the chip is checked with the fast model and
  setup with the slow one.
- The arcs follow the input slew and output load that the chip gives. The
  block was closed with ``sg13g2_buf_4`` drivers and 10 fF loads, and a
  weaker driver or a larger load than that lies outside what was repaired.
- The kit's extraction rules hold one RC model, so the three SPEF files
  carry the same wires, with the capacitance scaled at the slow and fast
  corners, and resistance the same at all three.
- The crossings between ``clk`` and ``tp_clk`` lie inside the block and have
  no arc.
- Figures that rest on the SRAMs' abstract or typical-only views are
  estimates.

No run record compares the model's arcs with the block's own timing.
