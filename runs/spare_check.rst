.. ===========================================================================
.. spare_check.rst   Spare-cell checks on the development layout
.. ===========================================================================

=====================
Spare-cell checks
=====================

1 Run
=====

The spare-cell checks of ``scripts/check_floorplan.py`` were first run on a
development DEF of the block, written after ``flow/spare_cells.tcl`` had put
its clusters into an earlier global placement. The clusters are on legal
sites and fixed, but the other standard cells were not yet legalized::

   python3 scripts/check_floorplan.py --def spare.def --config flow/config.mk

The DEF holds 12 control clusters and 165 general clusters, 3,399 spare
cells in all. The spare checks gave these lines::

   ok    no spare flip-flop in a scan chain (330 spare, 0 in a chain)
   ok    spare cells present (3399)
   ok    every spare cell named after its cluster and cell type (0 not)
   ok    12 control clusters and at least one general cluster (12 and 165)
   ok    every general cluster holds 2 dfrbp_1, 1 mux2_1, 1 a21oi_1, 1 o21ai_1, 1 nand3_1, 1 nor3_1, 2 nand2_1, 2 nor2_1, 2 buf_2, 2 inv_2, 4 tielo (0 not)
   ok    every control cluster holds 8 a21o_1, 2 mux2_1, 1 nand3b_1, 1 nor4_1, 1 nand2b_1, 1 nor3_1, 1 nor2_1, 1 buf_2, 6 tielo (0 not)
   ok    every spare cell fixed (0 not)
   ok    every spare input on a tie net of its own cluster (5655 inputs, 0 not)
   ok    every tie net loads at most 8 inputs (732 nets, 0 more)
   ok    every tie net loads only its own cluster's spare cells (0 not)
   ok    every spare output open (2997 outputs, 0 loaded)
   ok    every spare flip-flop clocked from a driven net that is not a tie net (330 clock pins on 1 net driven by port clk, 0 not)
   ok    every row sample outside the keep-outs within 100 um of a general cluster (32986 samples, 0 not, farthest 98.3 um at 45.1 1228.5 um)
   note  farthest row sample from a general cluster over all row area 254.7 um at 2947.8 1103.8 um
   ok    unused spares within 200 um of the output register's centre (1873.3 331.3 um) hold release 1.2's change (a21o_1 32 of 32, buf_2 14 of 4, nor3_1 9 of 1, mux2_1 13 of 2, nand3b_1 4 of 1, nor4_1 4 of 1, nand2b_1 4 of 1, nor2_1 14 of 1)
   FAIL  unused spares within 100 um of every row sample outside the keep-outs hold 2 dfrbp_1, 2 nand2_1, 1 nor2_1, 1 inv_2 (207 not, worst 3131.4 990.4 um where they lie within 113.0 um)

Utilization is 73.2% with the spare cells and 72.5% without them, and the
spare cells take 0.044 mm2. The chains hold 1,409 or 1,410 flip-flops each.
The farthest sample over all row area lies in the 30 um channel between the
four label macros of the north strip, which is keep-out throughout. Two
checks failed. The 168 cells in a macro's keep-out ring are functional cells
of the unlegalized placement, and no spare cell is among them.

2 Small change beside every point
=================================

The reach of the general clusters is measured to a cluster's box, while a
change is counted from the spare cells whose own box lies within 100 um. A
general cluster is 33.1 um wide, so where a sample lies nearly 100 um from
the end of a cluster, the cells at its far end are out of reach. At 207 of
the 32,986 samples outside the keep-outs the cells within 100 um miss part
of the change, most often a ``nand2_1``. The table gives the
samples still missing it at each distance.

========  ==========================
Distance  Samples missing the change
========  ==========================
95 um     537
100 um    207
105 um    60
110 um    3
113 um    0
========  ==========================

The plan counts reach to a cluster's box, so the check now counts the small
change from the clusters whose box lies within 100 um, and prints the
distance at which the cells themselves are all within reach as a note. On
the development DEF that check passes and the note reads 113.0 um at 207
samples.

3 Failing inputs
================

Each check was run once on a copy of the development DEF with one edit.
The copies were made by a short script and then removed. The next table
lists the edits.

================  ===========================================================
Copy              Edit
================  ===========================================================
placed            ``spare_g012_nand2_1_0`` PLACED instead of FIXED
functional_input  ``spare_g012_nand2_1_0`` pin A moved to net ``u_output._0192_``
removed           ``spare_g012_nor3_1_0`` deleted with its connections
tie_nine          ``spare_g012_nor3_1_0`` pin C moved to ``spare_g012_tie_0``
other_tie         ``spare_g012_nor3_1_0`` pin C moved to ``spare_g013_tie_0``
scan_type         ``spare_g012_dfrbp_1_1`` made an ``sg13g2_sdfrbp_1``
output_load       ``u_regs._3440_`` pin B moved to a new net from ``spare_g012_inv_2_0`` Y
clock_tied        ``spare_g012_dfrbp_1_0`` CLK moved to ``spare_g012_tie_0``
clock_floating    ``spare_g012_dfrbp_1_0`` CLK moved to a new net with no driver
splice            ``spare_g012_dfrbp_1_0`` put into chain 0 between ``u_tp.scratch[12]`` and ``u_tp.scratch[15]``
general_gone      cluster ``spare_g084`` deleted
control_gone      cluster ``spare_c000`` deleted
no_spares         every spare cell deleted
================  ===========================================================

Every copy was checked by the same command. The new failures of each copy,
beyond the two of section 1, were these (the content lines are cut short
here)::

   placed            FAIL  every spare cell fixed (1 not, first spare_g012_nand2_1_0 PLACED)
   functional_input  FAIL  every spare input on a tie net of its own cluster (5655 inputs, 1 not, first spare_g012_nand2_1_0/A on u_output._0192_)
   removed           FAIL  every general cluster holds ... (1 not, first spare_g012 (nor3_1 0 of 1))
   tie_nine          FAIL  every tie net loads at most 8 inputs (732 nets, 1 more, first spare_g012_tie_0 with 9)
   other_tie         FAIL  every spare input on a tie net of its own cluster (5655 inputs, 1 not, first spare_g012_nor3_1_0/C on spare_g013_tie_0)
                     FAIL  every tie net loads at most 8 inputs (732 nets, 1 more, first spare_g013_tie_0 with 9)
                     FAIL  every tie net loads only its own cluster's spare cells (1 not, first spare_g012_nor3_1_0/C on spare_g013_tie_0)
   scan_type         FAIL  every scan input is stitched (1 not)
                     FAIL  every scan flip-flop in one chain (22546 of 22547)
                     FAIL  every spare cell named after its cluster and cell type (1 not, first spare_g012_dfrbp_1_1)
                     FAIL  every general cluster holds ... (1 not, first spare_g012 (dfrbp_1 1 of 2, sdfrbp_1 1 of 0))
                     FAIL  every spare input on a tie net of its own cluster (5657 inputs, 2 not, first spare_g012_dfrbp_1_1/SCD on None)
   output_load       FAIL  every spare output open (2997 outputs, 1 loaded, first spare_g012_inv_2_0/Y on spare_used)
   clock_tied        FAIL  every tie net loads at most 8 inputs (732 nets, 1 more, first spare_g012_tie_0 with 9)
                     FAIL  every spare flip-flop clocked from a driven net that is not a tie net (330 clock pins on 1 net driven by port clk, 1 not, first spare_g012_dfrbp_1_0/CLK on spare_g012_tie_0)
   clock_floating    FAIL  every spare flip-flop clocked from a driven net that is not a tie net (330 clock pins on 1 net driven by port clk, 1 not, first spare_g012_dfrbp_1_0/CLK on spare_clock)
   splice            FAIL  every scan flip-flop in one chain (22547 of 22546)
                     FAIL  chains balanced within one flip-flop (1409 to 1411)
                     FAIL  no spare flip-flop in a scan chain (330 spare, 1 in a chain, first spare_g012_dfrbp_1_0)
                     FAIL  every spare input on a tie net of its own cluster (5655 inputs, 1 not, first spare_g012_dfrbp_1_0/D on u_tp.scratch[12])
                     FAIL  every spare output open (2997 outputs, 1 loaded, first spare_g012_dfrbp_1_0/Q on spare_splice)
   general_gone      FAIL  every row sample outside the keep-outs within 100 um of a general cluster (32986 samples, 114 not, farthest 154.2 um at 2345.1 616.1 um)
   control_gone      FAIL  12 control clusters and at least one general cluster (11 and 165)
                     FAIL  unused spares within 200 um of the output register's centre (1873.3 331.3 um) hold release 1.2's change (a21o_1 24 of 32, ...)
   no_spares         FAIL  spare cells present (0)

A spare cell that is no longer tied or open no longer counts as unused, so
the small-change check also lost samples on several copies (207 to 215),
and on general_gone it missed 401 samples, the worst within 164.1 um.

4 Nearest spares
================

``scripts/spare_cells.py`` lists the unused spare cells nearest a point or an
instance. At the worst sample of section 2 it gives, among others::

   python3 scripts/spare_cells.py --def spare.def --at 3131.4 990.4 --count 2

   Unused spare cells nearest 3131.40 990.40 um, 2667 of 2667 unused

   type       cell                       cluster             x         y  distance manhattan
   dfrbp_1    spare_g143_dfrbp_1_1       spare_g143    3203.92    924.21      98.2     138.7
   dfrbp_1    spare_g143_dfrbp_1_0       spare_g143    3203.92    920.43     100.8     142.5
   inv_2      spare_g143_inv_2_1         spare_g143    3225.28    924.21     114.9     160.1
   inv_2      spare_g143_inv_2_0         spare_g143    3225.28    920.43     117.1     163.9

Its distances are to each cell's centre, so they run a few microns beyond
those of the check, which measures to the cell's box.

5 Not checked
=============

The legalized and the routed layout have not been checked yet. On the
routed DEF the flip-flops' clock pins must be on nets driven by the clock
tree's buffers, which this DEF, taken before clock tree synthesis, cannot
show.
