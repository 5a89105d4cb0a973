.. ===========================================================================
.. scan_route.rst   Layouts with scan chains and the planned clock tree
.. ===========================================================================

======================
Scan and clock layouts
======================

Three layouts at four lanes went from the synthesized netlist to GDS with the
stitched scan chains, ``scan_en`` free in the layout's constraints, the tree
with its cells up to 350 um apart and the macros' clock taps. They differ only
in the macros' lead. Each ran alone with ``make -f tools/tools.mk RUN=NAME
finish`` on 8 threads.

- ``scan`` aimed at a lead of 0.25 ns and kept the last of three rounds.
- ``scan2`` aimed at 0.20 ns, because the routed skew of ``scan`` came within
  22 ps of the limit.
- ``scan3`` aimed at 0.20 ns and kept each macro's best round, because in
  ``scan2`` one field macro's last round left it only 0.02 ns ahead.

Results
=======

The flow's own reports give the timing in the ``func`` mode with ``scan_en``
free, setup at the slow corner and hold at the fast one. Skew and insertion
delay are the project's check on the routed layout with its extracted wires,
over 22,059 registers and 40 macro clock pins.

===============================  ==============  ==============  ==============
Figure                           scan            scan2           scan3
===============================  ==============  ==============  ==============
Placed setup WNS (ns)            +0.165          +0.165          +0.165
After the tree, setup WNS (ns)   +0.268          +0.160          +0.179
After the tree, hold WNS (ns)    +0.100          +0.100          +0.101
Hold buffers after the tree      97              116             129
Routed setup WNS (ns)            +0.31           +0.20           +0.12
Routed TNS (ns)                  0               0               0
Routed hold WNS (ns)             +0.10           +0.07           +0.09
Global route overflow            1,739           1,796           1,650
Detailed route violations        0               0               0
Antenna violations               0               0               0
Cells and macros (mm2)           4.352           4.345           4.353
Utilization of the core          72%             72%             72%
Skew, slow (ns)                  0.578           0.554           0.576
Skew, typical (ns)               0.363           0.343           0.359
Skew, fast (ns)                  0.230           0.212           0.224
Insertion, slow (ns)             2.591           2.664           2.724
Insertion, typical (ns)          1.663           1.713           1.750
Insertion, fast (ns)             1.127           1.156           1.183
Macro lead, slow (ns)            0.24 to 0.42    0.02 to 0.33    0.13 to 0.37
===============================  ==============  ==============  ==============

The stages took the times below in seconds of wall time, from the flow's own
table. The machine carried a sign-off run beside ``scan2``.

==================  =====  =====  =====
Stage               scan   scan2  scan3
==================  =====  =====  =====
Floorplan           19     25     25
Global placement    173    316    213
Resize and detail   58     115    64
Clock tree          118    147    180
Global route        147    86     94
Detailed route      139    115    112
Fill, GDS, report   84     88     61
Total               738    893    749
==================  =====  =====  =====
``scan3`` is the layout of record. Its routed worst setup path at the slow
corner and its worst hold path at the fast corner are::

   u_input.held_q[0]$_DFF_PP0_ to u_input.kind_q[1]$_DFFE_PP_              slack (MET) 0.12   (slow, setup)
   u_output.reply_entry[10]$_DFFE_PP_ to u_output.reply_entry[7]$_DFFE_PP_  slack (MET) 0.09   (fast, hold)

The hold path is a shift path between two neighbours in a chain, which the
layout times because ``scan_en`` is free in its constraints.

Skew stays within the specification's 0.6 ns at every corner, but with only
24 ps to spare at the slow corner. The registers' own arrivals spread over
0.19 ns after the tree and over 0.41 ns once routed, and the earliest macro
pin leads the latest register by the rest. A tighter routed tree, through the
tree builder's own skew bound, is the next step. The macros' leads at the
slow corner mostly lie within the planned 0.2 to 0.3 ns, from 0.13 ns at a
label macro to 0.37 ns at another. The fast corner's leads are 0.07 to
0.14 ns.

Global routing overflowed on 1,650 gcell edges, against 706 in the first
layout without chains, and the densest area (around x = 2,000 um, y = 420 um
in the centre units) reached 128% of what detailed routing can fill. The
scan wiring and the ``scan_en`` tree of 4,969 buffers add to it. Detailed
routing still ended without violations.

Sign-off timing
===============

The sign-off command timed ``scan3`` with its own extraction and 5% OCV in
each mode (``signoff run`` with ``--only slack,clocks,crossings`` on a copy of
the configuration that points at this layout). Its worst slacks in ns are
given in the following table. Four endpoints miss, by 0.599 ns in all, in
each of ``func`` and ``bist``.

=======  =============  =============  =============  =============
Mode     Setup, slow    Hold, slow     Setup, fast    Hold, fast
=======  =============  =============  =============  =============
func     -0.365         +0.249         +2.575         +0.079
scan     +4.741         +0.055         +9.194         +0.044
bist     -0.365         +0.249         +2.937         +0.079
=======  =============  =============  =============  =============

The worst setup path in ``func`` and ``bist`` runs from the BIST address
register at the west end to the BIST address of the field macro at the east
end, about 4 mm::

   Startpoint: u_bist.addr[7]$_DFFE_PP0P_ | Endpoint: g_field[3].u_field.u_sram | -0.3650
   Startpoint: u_input.held_q[0]$_DFF_PP0_ | Endpoint: u_input.kind_q[1]$_DFFE_PP_ | -0.1001
   Startpoint: u_input.data_q[48]$_DFFE_PP_ | Endpoint: u_regs.model[254]$_DFFE_PP0P_ | -0.0940

The sign-off clocks check passed all 21 items, with 0.412 ns of skew and
2.52 ns of latency over the registers alone, 0.30 ns of port skew and 75 ps
of clock slew.

The macro's clock lead takes about 0.2 ns from that path, and the flow's own
extraction read it as met. A register stage on the BIST address and data on
their way to each strip, or a BIST macro interface captured at the macro, is
the cure, and it is an RTL change. The two ``u_input`` paths are 0.1 ns short
at sign-off and met in the flow.

What failed or was not checked
==============================

- Sign-off setup fails in ``func`` and ``bist`` at the slow corner, by
  0.365 ns on the BIST address to the far field macro and by 0.10 ns in the
  input unit. Hold passes in every mode at both corners.
- The first crossings check failed in the ``scan`` mode on 1,620 crossings
  from ``rst_n`` and ``tp_rst_n``, which the reset entries had made
  asynchronous in that mode too. With the ``scan`` entry added, the check
  passed all 13 items on the same layout.
- Skew passes with 24 ps to spare at the slow corner on the routed layout.
- Not run: the DRC deck, LVS, IR drop, power, equivalence, gate-level
  simulation of the bench, a scan capture cycle in simulation and the whole
  sign-off command.
