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

6 Used spares
=============

A metal-only ECO on release 1.3 connects some spare cells and lists them in
``spares_used.csv``, with the header ``instance,master,cluster,pin,net`` and
one row for every pin of every used spare. The row gives the net of that pin
in the final layout, and an empty net leaves the pin open. Given the list
with ``--spares-used``, the check holds the used spares to the list and
every other spare to the rules of section 1::

   python3 scripts/check_floorplan.py --def 6_final.def --config flow/config.mk --spares-used spares_used.csv

The rules for a used spare are given in the next table.

=================  ==========================================================
Item               Rule
=================  ==========================================================
Instance           in the DEF, named ``spare_``, of the listed master and cluster
Pins               every signal pin of the master listed, none twice
Nets               every pin on exactly its listed net, open where none is listed
Placement          ``FIXED``
Outputs            a listed net has at least one load
Flip-flop clock    on a net of the clock tree, reached from ``clk`` through buffers, inverters and clock gates that are not spares
Flip-flop reset    on a driven net that is not driven by a tie cell
Scan               in no chain
=================  ==========================================================

Every spare is still counted for the cluster content and for reach, used
ones included, because the ECO adds and removes no cell. The check prints
the free spares of each type as a note. A tie net can lose any number of
loads. Without the option the check gave the same lines as before, word for
word, on release 1.3's placed and routed DEF, and passed on both.

6.1 ECO on a copy
-----------------

No ECO had written a list yet, so the option was run on a copy of release
1.3's routed DEF with the connections of five spares changed in its NETS
section. The routing was left as it was, because the check reads only the
connections. The next table gives the spares used.

========================  ======================================================
Spare                     Connections
========================  ======================================================
``spare_g012_dfrbp_1_0``  D on the Q net of the scan flip-flop ``g_label_buffer[1].g_label[2].u_label.bist_in_range_q[0]``, RESET_B on that flip-flop's reset net, Q to a new net with one load, Q_N open, CLK on ``clknet_leaf_803_clk`` as before
``spare_g012_mux2_1_0``   A0, A1 and S on three signal nets, X to a new net with one load
``spare_g012_nand3_1_0``  A, B and C on three signal nets, Y to a new net with one load
``spare_g012_nor2_1_0``   A on a signal net, B left on ``spare_g012_tie_1``, Y to a new net with one load
``spare_c000_a21o_1_0``   A1, A2 and B1 on three signal nets, X to a new net with one load
========================  ======================================================

The first three cells took all eight loads of ``spare_g012_tie_0``, which
was left with none. With the list written from the copy, every check
passed. The new lines were these::

   ok    every line of the used-spare list read (20 rows, 0 not)
   ok    every used spare a spare cell of the DEF (5 used, 0 not)
   ok    every used spare of its listed master and cluster (0 not)
   ok    every pin of every used spare listed once (0 not)
   ok    every listed pin on exactly its listed net (0 not)
   ok    every connected output of a used spare drives a load (0 not)
   ok    every used spare flip-flop clocked from the clock tree (1 used, 0 not)
   ok    every used spare flip-flop reset from a driven net that is not a tie net (1 used, 0 not)
   note  used spares 1 a21o_1, 1 dfrbp_1, 1 mux2_1, 1 nand3_1, 1 nor2_1
   note  free spares 95 a21o_1, 165 a21oi_1, 342 buf_2, 329 dfrbp_1, 330 inv_2, 188 mux2_1, 330 nand2_1, 12 nand2b_1, 164 nand3_1, 12 nand3b_1, 341 nor2_1, 177 nor3_1, 12 nor4_1, 165 o21ai_1
   ok    every unlisted spare input on a tie net of its own cluster (5642 inputs, 0 not)
   ok    every unlisted spare output open (2991 outputs, 0 loaded)

Without the option the copy failed, as it must: 12 spare inputs were off
their tie nets, 5 spare outputs were loaded, and one sample lost its small
change within 100 um because used spares no longer counted.

6.2 Chains through a used flip-flop
-----------------------------------

The chain tracing followed every spare flip-flop back from its D pin. The
used flip-flop takes its D from a chain flip-flop's Q, so it was taken for
the next member of that chain, which then forked. A plain flip-flop is now
followed only where it feeds a scan input or a ``scan_out`` port, which is
what a splice does. The next table gives the chain checks on the copy
before and after the change.

=====================================  ==============  ==============
Check                                  Before          After
=====================================  ==============  ==============
no flip-flop feeds two scan inputs     1 fork          none
chain 0 ends at ``scan_out[0]``        1,389 members   1,410 members
every scan flip-flop in one chain      22,525          22,546
chains balanced within one flip-flop   1,389 to 1,410  1,409 to 1,410
no spare flip-flop in a scan chain     1 in a chain    none
=====================================  ==============  ==============

On release 1.3 itself the spare D pins are tied, so the chains come out as
before.

6.3 Failing inputs
------------------

Each check was run once on an edited copy of the DEF or of the list. The
copies were made by a short script and then removed. Where the DEF was
edited, the list was written again from that copy, so that only the rule
under test could fail. The next table lists the edits.

================  ===========================================================
Copy              Edit
================  ===========================================================
used_placed       DEF: ``spare_g012_nand3_1_0`` PLACED instead of FIXED
output_no_load    DEF: the one load of ``spare_g012_nand3_1_0`` Y removed
clock_tie         DEF: ``spare_g012_dfrbp_1_0`` CLK moved to ``spare_g012_tie_1``
clock_signal      DEF: ``spare_g012_dfrbp_1_0`` CLK moved to a signal net
clock_buffered    DEF: ``spare_g012_dfrbp_1_0`` CLK moved behind ``spare_g012_buf_2_0``, which is driven from ``clknet_leaf_803_clk`` and listed
reset_tie         DEF: ``spare_g012_dfrbp_1_0`` RESET_B moved to ``spare_g012_tie_1``
reset_open        DEF: ``spare_g012_dfrbp_1_0`` RESET_B disconnected
splice            DEF: SCD of the chain's next flip-flop, ``g_label_buffer[1].g_label[0].u_label.bist_fail``, moved to the used flip-flop's Q net
unlisted_input    DEF: ``spare_g012_nand2_1_0`` pin A, not listed, moved to a signal net
unlisted_output   DEF: ``spare_g012_inv_2_0`` Y, not listed, given a load
unlisted_placed   DEF: ``spare_g012_nand2_1_0``, not listed, PLACED instead of FIXED
missing_file      list: a path that does not exist
bad_header        list: last column of the header named ``nets``
short_line        list: line 4 cut to four fields
not_in_def        list: ``spare_g012_nor2_1_0`` named ``spare_g012_nor2_1_7``
not_spare         list: a row added for the functional cell ``g_lane[0].u_lane._28956_``
wrong_master      list: ``spare_g012_nand3_1_0`` given as ``sg13g2_nand3b_1``
wrong_cluster     list: ``spare_c000_a21o_1_0`` given in ``spare_c001``
pin_missing       list: row of ``spare_g012_dfrbp_1_0`` Q_N removed
pin_twice         list: row of ``spare_g012_mux2_1_0`` X repeated
pin_unknown       list: a row added for pin D of ``spare_g012_nand3_1_0``
net_wrong         list: ``spare_g012_mux2_1_0`` S given on another signal net
net_open          list: ``spare_g012_nor2_1_0`` Y given open
spare_omitted     list: every row of ``spare_g012_nor2_1_0`` removed
================  ===========================================================

Every copy was checked with ``--spares-used``. Its failures were these, and
every other check passed::

   used_placed       FAIL  every spare cell fixed (1 not, first spare_g012_nand3_1_0 PLACED)
   output_no_load    FAIL  every connected output of a used spare drives a load (1 not, first spare_g012_nand3_1_0/Y on eco_spare_2)
   clock_tie         FAIL  every used spare flip-flop clocked from the clock tree (1 used, 1 not, first spare_g012_dfrbp_1_0/CLK on spare_g012_tie_1)
   clock_signal      FAIL  every used spare flip-flop clocked from the clock tree (1 used, 1 not, first spare_g012_dfrbp_1_0/CLK on g_lane[0].u_lane._13687_)
   clock_buffered    FAIL  every used spare flip-flop clocked from the clock tree (1 used, 1 not, first spare_g012_dfrbp_1_0/CLK on eco_spare_clock)
   reset_tie         FAIL  every used spare flip-flop reset from a driven net that is not a tie net (1 used, 1 not, first spare_g012_dfrbp_1_0/RESET_B on spare_g012_tie_1)
   reset_open        FAIL  every used spare flip-flop reset from a driven net that is not a tie net (1 used, 1 not, first spare_g012_dfrbp_1_0/RESET_B on None)
   splice            FAIL  every scan flip-flop in one chain (22547 of 22546)
                     FAIL  chains balanced within one flip-flop (1409 to 1411)
                     FAIL  no spare flip-flop in a scan chain (330 spare, 1 in a chain, first spare_g012_dfrbp_1_0)
   unlisted_input    FAIL  every unlisted spare input on a tie net of its own cluster (5642 inputs, 1 not, first spare_g012_nand2_1_0/A on g_lane[0].u_lane._13685_)
   unlisted_output   FAIL  every unlisted spare output open (2991 outputs, 1 loaded, first spare_g012_inv_2_0/Y on eco_spare_unlisted)
   unlisted_placed   FAIL  every spare cell fixed (1 not, first spare_g012_nand2_1_0 PLACED)
   missing_file      FAIL  used-spare list .../none.csv read (No such file or directory)
                     FAIL  every unlisted spare input on a tie net of its own cluster (5655 inputs, 12 not, first spare_c000_a21o_1_0/A1 on u_ctrl._040_)
                     FAIL  every unlisted spare output open (2997 outputs, 5 loaded, first spare_c000_a21o_1_0/X on eco_spare_4)
   bad_header        FAIL  every line of the used-spare list read (20 rows, 1 not, first line 1 not the header instance,master,cluster,pin,net)
   short_line        FAIL  every line of the used-spare list read (19 rows, 1 not, first line 4)
                     FAIL  every pin of every used spare listed once (1 not, first spare_g012_dfrbp_1_0/Q missing)
   not_in_def        FAIL  every used spare a spare cell of the DEF (5 used, 1 not, first spare_g012_nor2_1_7 not in the DEF)
                     FAIL  every unlisted spare input on a tie net of its own cluster (5644 inputs, 1 not, first spare_g012_nor2_1_0/A on u_bist._001_)
                     FAIL  every unlisted spare output open (2992 outputs, 1 loaded, first spare_g012_nor2_1_0/Y on eco_spare_3)
   not_spare         FAIL  every used spare a spare cell of the DEF (6 used, 1 not, first g_lane[0].u_lane._28956_ not a spare)
   wrong_master      FAIL  every used spare of its listed master and cluster (1 not, first spare_g012_nand3_1_0 sg13g2_nand3_1 in spare_g012, listed sg13g2_nand3b_1 in spare_g012)
   wrong_cluster     FAIL  every used spare of its listed master and cluster (1 not, first spare_c000_a21o_1_0 sg13g2_a21o_1 in spare_c000, listed sg13g2_a21o_1 in spare_c001)
   pin_missing       FAIL  every pin of every used spare listed once (1 not, first spare_g012_dfrbp_1_0/Q_N missing)
   pin_twice         FAIL  every pin of every used spare listed once (1 not, first spare_g012_mux2_1_0/X twice)
   pin_unknown       FAIL  every pin of every used spare listed once (1 not, first spare_g012_nand3_1_0/D not a pin of sg13g2_nand3_1)
   net_wrong         FAIL  every listed pin on exactly its listed net (1 not, first spare_g012_mux2_1_0/S on g_label_buffer[1].g_label[0].u_label._058_, listed g_lane[0].u_lane._13684_)
   net_open          FAIL  every listed pin on exactly its listed net (1 not, first spare_g012_nor2_1_0/Y on eco_spare_3, listed None)
   spare_omitted     FAIL  every unlisted spare input on a tie net of its own cluster (5644 inputs, 1 not, first spare_g012_nor2_1_0/A on u_bist._001_)
                     FAIL  every unlisted spare output open (2992 outputs, 1 loaded, first spare_g012_nor2_1_0/Y on eco_spare_3)

A missing list fails, and the check then holds every spare to the rules of
release 1.3. A spare that the ECO used but left out of the list, or listed
under a wrong name, fails those rules too.

6.4 Not checked
---------------

The check reads one DEF, so it cannot see the clock net that a used
flip-flop had in release 1.3. A copy whose used flip-flop had its CLK moved
from ``clknet_leaf_803_clk`` to ``clknet_leaf_802_clk``, another leaf of the
tree, passed. Only a move off the tree, onto a tie net or behind a spare
fails. Sign-off's frozen check covers it, since it holds the clock tree's
cells, places and sinks to release 1.3's.

The ECO's own list was then checked on release 1.4's routed DEF (``make
check-chains`` with ``SPARES_USED``, run eco14-10): 40 spares in use, 128
pins on their listed nets, the three flag flip-flops clocked from the tree
and reset from the core reset, every other spare tied, open and fixed, and
no spare flip-flop in a chain. Every check passed.
