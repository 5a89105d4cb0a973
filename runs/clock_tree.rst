.. ===========================================================================
.. clock_tree.rst   Clock tree depth and the macros' clock lead
.. ===========================================================================

==========
Clock tree
==========

The first tree at four lanes, built with the flow's stock settings, was far
too deep. The tree builder's own figures for both trees are given in the
following table (the log lines are kept in ``tools/log_excerpts.rst``).

=====================  =============  ============  ==========  ==========
Buffer distance        Path depth     Latency (ns)  Skew (ns)   Wire (mm)
=====================  =============  ============  ==========  ==========
151.2 um (stock)       49 to 54       3.53 to 4.12  0.596       498
350 um                 21 to 25       2.14 to 2.24  0.093       505
=====================  =============  ============  ==========  ==========

``clk`` enters at the middle of the west edge, and the far end of the core
is 5 mm away. With a cell every 151 um the trunk alone took over 30 stages,
so the insertion delay was over the specification's 3.0 ns before the local
trees began. ``CTS_BUF_DISTANCE = 350`` halves the depth.

The macros' clock pins are now taken off ``clk`` before the tree is built,
and each macro is hung afterwards on a buffer whose input taps the tree ahead
of the registers near it. The first version looked for a tap no more than
one stage ahead within 400 um and found none near the second histogram
macro, because the buffers there already drove eight loads::

   [ERROR FLW-0942] No clock tree tap within 400.0 um ahead of macro g_hist\[1\].u_hist_ram.u_sram.

The tap is now the one whose estimated macro arrival comes nearest the aim,
within 800 um, chosen in three rounds, each with the delay from tap to macro
that the round before measured. With an aim of 0.25 ns the leads came out at
0.20 to 0.37 ns on placement wires. After routing, the extracted wires slow
the register tree more than the macro branches, so the leads grew to 0.24 to
0.42 ns at the slow corner and the skew, counted from the earliest macro pin
to the latest register, came to 0.578 ns of the 0.6 ns allowed. The aim is
therefore 0.20 ns. At that aim one field macro's last round left it only
0.02 ns ahead after routing, so each macro now keeps the tap of its best
round. The routed figures of the three layouts are in ``scan_route.rst``.

The project's check (``make clock-check``) gave the figures below, over
22,059 registers and 40 macro clock pins on ``clk``, with an aim of 0.25 ns.
The last column is the routed layout with its extracted wires.

=========  ==================  ===============  ===============  ==============
Corner     Figure              Stock tree       After the tree   Routed
=========  ==================  ===============  ===============  ==============
slow       skew (ns)           0.596 (tool)     0.503            0.578
slow       insertion (ns)      4.12 (tool)      2.437            2.591
typical    skew (ns)           ---              0.309            0.363
typical    insertion (ns)      ---              1.610            1.663
fast       skew (ns)           ---              0.208            0.230
fast       insertion (ns)      ---              1.157            1.127
slow       macro lead (ns)     ---              0.20 to 0.39     0.24 to 0.42
fast       macro lead (ns)     ---              ---              0.09 to 0.17
=========  ==================  ===============  ===============  ==============

The stock tree's figures are the tree builder's own and count registers
alone. The check was seen to fail on the placed layout, before any tree,
where the propagated clock reaches 22,059 registers over one net::

   corner slow, clock clk: 22059 register and 40 macro clock pins
   FAIL  skew      223.050 ns, limit 0.6 ns
   FAIL  insertion 239.868 ns, limit 3.0 ns

After the tree the constraints are read again with ``clock_tree_built`` set.
``4_cts.sdc`` then gives 492 port delays a ``-reference_pin`` at a register
near the mean arrival, so the port budgets follow the tree before repair. The
two without one are the reset inputs, whose zero delays only anchor their
``set_max_delay`` bounds.
Hold repair after the tree found 100 endpoints and added 97 buffers, far
fewer than the 3,000 that the plan allowed for at the macros' inputs.
