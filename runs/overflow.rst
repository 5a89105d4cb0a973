.. ===========================================================================
.. overflow.rst   Global-route overflow of lay5 and two trials
.. ===========================================================================

=====================================
Global-route overflow
=====================================

1 Where it is
=============

Layout lay5 (commit b14c1b6) ends global routing with an overflow of 241, of
which 207 is on Metal5. The final congestion report of that run reads::

   Metal3         1313800        675577           51.42%             1 /  0 / 10
   Metal5         1699553        884548           52.05%             1 /  0 / 207
   TopMetal1         111168          7978            7.18%             0 /  1 / 16
   Total          6068609       2310214           38.07%             2 /  3 / 241

Of the 217 horizontal overflow counts, 153 lie in one column of gcells
between x 2,331 and 2,381 um, over the whole height of the band between the
macro strips (y 290 to 990 um), and 37 more near x 750 um in lane 1. The
column is the west edge of the gap between the macro strips' west and east
halves, in which the stream pins sit. The cells there are placed at the
same density as their neighbours (50 to 70% in 25 um bins), and the grid
is the same as elsewhere. A gcell there has a horizontal capacity of 22 to
25 tracks, and 14 to 18 where a Metal5 supply stripe crosses it, one gcell
in five.

2 Cause
=======

The overflow is demand across a vertical cut line. ``make net-crossings``
(scripts/net_crossings.tcl) counts the signal nets whose pins lie on both
sides of each vertical line along the length. On the tree stage of lay5 it
gives the following counts.

=========  =======  =======  =======  =======  =======  =======  =======
x (um)     750      1700     2100     2300     2350     2400     2700
=========  =======  =======  =======  =======  =======  =======  =======
Nets       2,323    2,298    2,731    2,772    2,837    2,742    2,258
=========  =======  =======  =======  =======  =======  =======  =======

The count rises by about 500 nets from 2,100 um to the gap's west edge and
falls by as much east of the gap. At 2,350 um, 846 of the nets are the
solver's own, 426 belong to the register file or join it to the output
unit, 248 are the pass unit's, 112 the east label buffer's and 75 the
input unit's. The band between the macro strips is 703 um high, and only
Metal3 and Metal5 run horizontally there. Over the macros only Metal5 is
free, and that is shared with the macro grid's stripes. The Metal5 supply
stripes, which hold the drop within 1.6% (doc/power.rst), take about 9% of
the Metal5 tracks in the band. The peak lies at about what the two layers
hold, and it is a property of the netlist and of the units' order along the
length, both fixed at the RTL freeze, with the outline.

The register file's cells span 650 um. Moving them, in a calculation on the
lay5 database, into 250 to 600 um west of the gap edge, across it or east
of it raised the peak to between 3,700 and 4,400 nets, because their nets
run to both halves of the solver. That was not tried as a layout.

3 Trials
========

Four changes were each built from lay5's netlist with lay5's scripts and
that one change, and were judged at global route, e1 and e2 at six threads
and e3 and e5 at eight. None was adopted. The following table gives the global router's final overflow
with the earlier layouts whose changes were aimed at it.

========  ===========================================  =========  ========  ==========  =================
Layout    Change                                       Overflow   Metal5    TopMetal1   Peak crossings
========  ===========================================  =========  ========  ==========  =================
lay3      Wire fit, centre spread 1.5                  234        ---       ---         ---
lay4      Two cuts a layer in rail stacks              114        78        ---         ---
lay5      Full-length Metal5 supply stripes            241        207       16          2,837 at 2,350
e1        Macro-grid Metal5 pitch 30.24 um, not 15.12  215        114       79          2,834 at 2,350
e2        West macro halves 80 um further west         482        396       40          2,985 at 2,300
e3        Gap, both halves and stream pins 80 um east  270        211       38          2,715 at 1,800
e5        No Metal5 supply stripe over x 2,300 to      100        77        18          ---
          2,420 um in the band
========  ===========================================  =========  ========  ==========  =================

Trial e1 frees Metal5 over the macros, where the router's tightest area
lies (over the west label buffer, near x 1,880 um and y 180 um). The
column's horizontal overflow fell from 153 to 93, but the nets that now
cross the macros climb to TopMetal1 there, which is the only free upright
layer over a macro, and its overflow rose from 16 to 79. Its clock tree,
checked on the tree stage, had an insertion delay of 3.007 ns at the slow
corner, over the limit of 3.0 ns, where lay5 had 2.782 ns.

Trial e2 moves the gap's west edge to 2,308 um. The peak followed the
edge, to between 2,200 and 2,300 um, and rose to 2,985 nets, because the
stream logic at the gap drew the register file and the solver's west half
with it. It shows that the column is the place where the nets of the
centre's west half meet those of the gap, not a fault of the grid.

Trial e3 moves the gap, both strips' halves and the stream pins 80 um east,
which is as far as the south-east strip allows. The count at the old peak
fell to 2,401 nets, but a new peak of 2,715 formed at 1,800 um, where the
horizontal overflow now lies (156 counts between 1,800 and 2,000 um). The
router's Metal5 resource also fell from 1,699,553 to 1,421,838 with the
same grid shapes, for a reason not found. Its tree stage had an insertion
delay of 3.130 ns at the slow corner, over the limit. Trials e1 and e3 both
stopped at the project's clock check, and their routing was run by hand.

4 Open
======

Global routing of the signed-off layout lay5 ends with an overflow of 241,
and detailed routing clears it with no violation. No trial removed it,
and the best, e5 at 100, leaves too little margin on the drop to adopt. A layout without it needs more horizontal tracks across the centre
(a taller band, which the frozen outline rules out, or fewer Metal5 supply
stripes, which the drop rules out) or fewer nets across the gap's west
edge, which is an RTL and unit-order change.

Trial e5 kept the Metal5 supply stripes out of the crowded column, from
2,300 to 2,420 um over the band, with a Metal5 obstruction that the grid
builder honours and that is removed after global placement (commit
3d56b6c with that change). Global routing then ended with an overflow of
100, 28 of it still at the column and 21 in lane 1 near x 750 um, and
detailed routing with no violation. Sign-off's slack and IR checks alone
(``--only ir,slack``) passed on it with the following figures.

=============================  ======================  ======================
Figure                         lay5                    e5
=============================  ======================  ======================
Overflow after global route    241                     100
Setup / hold slack, sign-off   +0.188 / +0.080 ns      +0.191 / +0.079 ns
IR drop VDD                    1.48%, 17.7 mV,         1.54%, 18.5 mV,
                               east end                x 2,138 um
IR drop VSS                    1.37%, 16.4 mV          1.44%, 17.3 mV,
                                                       x 1,965 um
=============================  ======================  ======================

The worst drop moved from the east end to the cells west of the cut,
whose current now reaches the third tap over the rails alone, and VDD
keeps 0.7 mV of margin. A wider cut, which the remaining overflow needs,
would break the limit. Trial e4 (doc/power.rst) showed that the two-cut
rail stacks, not the stripes, hold most of lay5's drop: with full stacks
the drop fell by 6.9 mV on VDD and the overflow rose to 980, most of it
upright. Full stacks where the upright tracks are free, with the stripes
out of the crowded column, are the next layout to try. They were not
tried. The miss stays open in
signoff/pending with this figure. The skew, which follows the overflow
(runs/closure_3.rst), stays open with it.
