.. ===========================================================================
.. l4_r4.rst   Sign-off run full2 and the chain ends
.. ===========================================================================

=========================
Runs full2 and l4_r4
=========================

Sign-off run full2
==================

The whole sign-off command ran on layout l4-route-3 (commit d49ae57) with the
five supply taps of each rail, the scan chains and the crossing list. The
checks that had ended when this record was written are given in the
following table; the run was still going when the work landed.

============  ======  ===================================================
Check         Result  Items or figure
============  ======  ===================================================
lock          PASS    2 of 2
design        PASS    14 of 14
bench         PASS    15 of 15
coverage      PASS    3 of 3
size          PASS    2 of 2
placement     PASS    3 of 3
structure     PASS    6 of 6
antenna       PASS    1 of 1
grid          PASS    7 of 7
equiv         PASS    6 of 6
crossings     PASS    13 of 13
macros        PASS    15 of 15
parasitics    PASS    3 of 3
corners       PASS    15 of 15
rtl           PASS    7 of 7
clocks        PASS    21 of 21
sdc           PASS    33 of 33
constrained   PASS    26 of 26
exceptions    PASS    3 of 3
lvs           PASS    12 of 12
routing       PASS    6 of 6
gatesim       PASS    22 of 22
power         PASS    316 mW on the virus window
mutants       PASS    2 of 2
electrical    FAIL    one macro output 0.02 fF over, 15 scan_in unbuffered
slack         FAIL    setup -0.243 ns in func and bist at the slow corner
ir            FAIL    VDD 2.34% (28.1 mV) at the five taps, limit 1.6%
drc           ---     still running
============  ======  ===================================================

The failing items read::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_label_buffer[1].g_label[0].u_label.u_sram/A_DOUT[4] 64.02 fF (at most 64)
   fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], scan_in[11], scan_in[12], scan_in[13] and 10 more
   fail setup/func/slow_1p08V_125C: -0.24257 ns (at least 0), u_solver.phase_q[2]$_DFFE_PP0P_/Q to u_solver.u_multiply.b_q[7]$_DFF_P_/D; 5 of 46787 endpoints miss, by 0.51 ns in all

Hold passed in every mode at both corners. Fed only at the five taps a rail
on the long centre line, VDD drops 28.1 mV, 2.34% of 1.2 V, against the
specification's 1.6% at the virus power: the grid needs more metal between
the taps, which is the next grid change. VSS had not been judged when the
work landed. The setup miss is the solver's
step register driving the operand select and the first partial products in
one stage; the flow had read it as -0.054 ns. The label macro's output load
is its capture register across the pin channel of label buffer B.

Layout l4_r4
============

The project's four-state simulation of the stitched netlist found
``scan_out`` unknown after reset, because the chains ended on data registers
without reset. Each chain now ends on its last flip-flop with a reset, and
each ``scan_in`` that the flow left unbuffered gets a buffer in front of its
chain. Layout l4_r4 took both through routing.

=====================  ============  ============
Figure                 l4-route-3    l4_r4
=====================  ============  ============
Setup WNS (flow)       -0.054 ns     +0.016 ns
Hold WNS (flow)        +0.057 ns     +0.078 ns
Router DRC             0             0
Overflow after GRT     704           693
Skew, slow, tree       0.578 ns      0.347 ns
Insertion, slow, tree  2.613 ns      2.476 ns
Reset simulation       fails         passes
=====================  ============  ============

On l4_r4 the 16 chains hold 1,404 or 1,405 flip-flops and all shift in
simulation, both netlists pass the reset simulation, BIST passes on the
final netlist, and the route check passes. No whole sign-off run has judged
l4_r4 yet, so the misses of full2 stay listed in ``signoff/pending``.
