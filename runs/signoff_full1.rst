.. ===========================================================================
.. signoff_full1.rst   First whole sign-off run on the routed layout
.. ===========================================================================

==========================
Sign-off run full1
==========================

The whole sign-off command ran once on the layout of run l4-route-1 (commit
ba11842), with the kit's main DRC rules and without its extra rules, in all
three modes at the slow and fast corners. It took 88 minutes on 6 cores and
was stopped in its routing check, the last one left, to free the machine for
the next layout. Scan chains were not yet stitched, and the power sources
were not yet given, so the drop was taken over every TopMetal1 pin.

Results
=======

The checks and their outcome are given in the following table.

============  ======  ===================================================
Check         Result  Items or figure
============  ======  ===================================================
lock          PASS    2 of 2
design        PASS    14 of 14
bench         PASS    15 of 15
coverage      PASS    3 of 3
mutants       PASS    2 of 2
gatesim       PASS    22 of 22, synthesized and final netlists
size          PASS    2 of 2
equiv         PASS    6 of 6
rtl           PASS    7 of 7
structure     FAIL    16 constant scan outputs, 16 unread scan inputs
crossings     FAIL    no [[crossing]] entries yet
placement     PASS    3 of 3
macros        PASS    15 of 15
grid          PASS    7 of 7
antenna       PASS    1 of 1
power         PASS    312 mW total on the virus window
ir            PASS    0.10% worst, over all TopMetal1 pins
drc           PASS    3 of 3, main rules
lvs           PASS    12 of 12
parasitics    PASS    3 of 3
corners       PASS    15 of 15
clocks        PASS    21 of 21
sdc           PASS    33 of 33
constrained   PASS    26 of 26
exceptions    PASS    3 of 3
electrical    FAIL    BIST_EN slew 1.228 ns at two label macros
slack         FAIL    setup -0.142 ns, func and bist, slow corner
routing       ---     stopped before it ended
============  ======  ===================================================

The failing items read::

   fail slew/func/slow_1p08V_125C: 2 pins over; worst g_label_buffer[0].g_label[2].u_label.u_sram/A_BIST_EN 1.228 ns (at most 1)
   fail setup/func/slow_1p08V_125C: -0.14186 ns (at least 0), g_label_buffer[0].g_label[1].u_label.u_sram/A_DOUT[0] to g_label_buffer[0].g_label[1].u_label.rdata[0]$_DFF_P_/D; 9 of 46193 endpoints miss, by 0.5114 ns in all

Causes and fixes
================

The structure and crossing failures came from the unstitched chains and the
missing crossing list, which the scan layouts (``scan_chains.rst``) added.
``bist_mode`` reaches all 18 macros, and repair leaves a net under case
analysis alone, so the layout's constraints now leave it free. The label
macro's read path missed because the tree clocked the macro no earlier than
its capture register; the macros' clock taps of ``clock_tree.rst`` now lead
them. The flow's own timing had shown +0.031 ns on this layout, so sign-off
read 0.17 ns more pessimistically on these paths.
