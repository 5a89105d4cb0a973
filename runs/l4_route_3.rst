.. ===========================================================================
.. l4_route_3.rst   BIST stage and relabel feedback after sign-off
.. ===========================================================================

=========================
Runs l4-route-2 and -3
=========================

Sign-off on the scan layout (``scan_route.rst``) missed setup by 0.365 ns on
the BIST address from the sequencer at the west end to field macro V3, 4 mm
east, and the first whole run (``signoff_full1.rst``) saw a 1.228 ns slew on
``bist_mode`` at the label macros. Each wrapper now registers the BIST
signals beside its macro, and the layout's constraints leave ``bist_mode``
free so that repair buffers it. Run l4-route-2 took both changes through
routing.

Its worst setup path was then the relabel chain, which no earlier layout had
shown::

    u_relabel.chain_labels[7]  ->  u_relabel.chain_labels[7]    slack -0.29 ns
    rebuffer29847 (inv_1)   0.18 pF   slew 1.14 ns   delay 0.87 ns
    rebuffer29849 (inv_1)   0.14 pF   slew 0.91 ns   delay 1.24 ns

The last lane's label register drove the first lane's select, the row
buffer, the label words and the lanes, so its net ran far, and repair left a
weak inverter on it inside the loop. A copy of that label now feeds only the
next cycle's chain. Run l4-route-3 took this through routing.

=====================  ============  ============  ============
Figure                 l4-route-1    l4-route-2    l4-route-3
=====================  ============  ============  ============
Setup WNS (flow)       +0.031 ns     -0.287 ns     -0.054 ns
Setup TNS (flow)       0             -0.566 ns     -0.054 ns
Hold WNS (flow)        +0.083 ns     +0.050 ns     +0.057 ns
Router DRC             0             ---           0
Overflow after GRT     706           ---           704
Utilization            71.5%         72.1%         72.1%
Skew, slow, tree       ---           ---           0.578 ns
Insertion, slow, tree  ---           ---           2.613 ns
=====================  ============  ============  ============

The worst path of l4-route-3 runs from the solver's step register through the
operand select into the multiplier's first partial products, which share one
stage (-0.054 ns). It stands in ``signoff/pending`` as ``route_setup``. The
skew at the slow corner after the tree leaves only 22 ps to the 0.6 ns limit.
