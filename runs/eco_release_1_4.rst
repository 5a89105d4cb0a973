.. ===========================================================================
.. eco_release_1_4.rst   Metal-only ECO of release 1.4
.. ===========================================================================

=================================
Metal-only ECO of release 1.4
=================================

1 Change and method
===================

Release 1.4 reads revision 2 in ``ID`` and sets ``STATUS`` bits 5 to 7
while the abandoned-frame, stray-beat and dropped-write counters are not
zero (doc/interface.rst, section 5). It is made on release 1.3's routed and
filled database from its spare cells, with no change to a base layer, by
``make eco`` (flow/README.rst, section 11). The RTL change is
``eco/rtl.patch``: three flag registers, each set by the event that makes
its counter count, and the new ``ID`` and ``STATUS`` values in the read
image.

In the netlist the flags are three spare flip-flops, each set through a
spare NAND2 of its own ``Q_N`` and the complement of its event. Both read
paths are patched on their data. The test-port read flip-flops of ID bits 0
and 1 take a spare mux in front of their D pins, and each of STATUS bits 5
to 7 takes an OR of the flag into its old data, built with its own decode
of address 1 in one general cluster beside the flip-flop. The reply queue's
read data takes an AND-OR gate (``a21o_1`` of the control clusters) on a
net in front of each of bits 0, 1, 5, 6 and 7, with a select gate beside
it. The selects read decodes that the read muxes of release 1.3 already
hold, found by function (``scripts/eco_nets.py``), through buffered copies.

2 Attempts
==========

Each attempt ran the whole stage on the same rebuilt release 1.3 database
(checksums of ``releases/release_1_3.md5``) and was judged by the project's
route check on the final database (``make check-route`` on the variant
``eco``, slow and fast corners, extracted wires). Release 1.3 itself reads
+0.233 ns there.

=======  ==============================================  =========  =========  =======
Attempt  Change                                          Setup      Router     Touched
                                                         (ns)       DRC        nets
=======  ==============================================  =========  =========  =======
1        cuts on the shared read-data nets, spares at    -1.236     0          68
         the mean of their connections
2        cuts where release 1.3 has the most slack,      -1.024     2 shorts   69
         each reply mux at its cut
3        a decode beside each reply mux, spares the      -0.858     0          75
         router can't close on left out
4        taps chosen by earliest arrival                 -2.326     0          78
5        each decode tapped once by a spare buffer       -0.360     0          83
6        AND-OR gates at the reply cuts                  -0.966     0          78
7        test-port STATUS bits with own NAND3, NOR2      -2.767     0          ---
8        test-port decodes buffered as well             -0.051     0          ---
9        flags set through NAND2, tp bits as NAND-OR     -1.273     0          95
10       each test-port STATUS bit in one cluster        +0.216     0          95
=======  ==============================================  =========  =========  =======

From attempt 10 on, the route check met timing, and the layouts were judged
by sign-off's own timing as well (``signoff run signoff/gme_eco.toml --only
slack,electrical,frozen``), which reads 0.2 to 0.4 ns more on these paths.

=======  ==============================================  ==========  ==========
Attempt  Change                                          Sign-off    Frozen,
                                                         setup (ns)  electrical
=======  ==============================================  ==========  ==========
10       as above (the release run, stopped)             -0.130      fail, fail
11       a buffer at each reply cut's driver, the core   -0.189      pass, pass
         reset tapped by distance, frozen layers named
12       AND-OR of a21oi_1 and an inverter in one        -0.241      pass, pass
         general cluster beside each reply cut
13       cuts chosen by slack less 5 ps a um of wire to  -0.045      pass, pass
         the nearest free a21oi_1
=======  ==============================================  ==========  ==========

Attempt 1 missed setup at the reply queue's entries of bit 7. The cut on
the shared read-data net made the cell in front of it, a ``nand4_1``, drive
a wire to a mux 210 um away and back::

   u_output._5359_/Y (sg13g2_nand4_1)   0.086 pF  slew 1.551  1.434 ns
   spare_c008_mux2_1_1/X (sg13g2_mux2_1)                      0.937 ns

The cut now goes to the valid place with the most setup slack in release
1.3, and each reply gate sits at its cut. Attempt 2 then missed by 1.02 ns
through a single address decode, a spare ``nor2_1`` that drove the selects
of three muxes up to 200 um apart (0.157 pF, 1.784 ns). It also left two
shorts on Metal1, beside the outputs of a spare mux and a spare flip-flop.
Routed on Metal2 to Metal4 alone, the router found no access to the outputs
of two spares, which the held wiring on Metal2 covers, and stopped. The
stage now routes on Metal1 to Metal4 and, round by round, leaves out every
spare named in the router's access warnings or its remaining violations.
In the last attempt five rounds left out seven spares, five of them
flip-flops, and the sixth routed with no violation.

Attempts 3 to 5 dealt with the selects of the reply side. They read the
output unit's own decodes of the address halves, which lie on the read
path itself. Loading them with far gates slowed that path: an ``inv_1`` at
eight loads (0.138 pF, 0.995 ns) in attempt 3, and a ``nand2_1`` with all
five taps (0.239 pF, 2.058 ns) in attempt 4. From attempt 5 each decode is
tapped once by a spare buffer beside its driver. Attempt 6 put the reply
side's patch into the control clusters' AND-OR gates, which met setup
there, and left the test-port crossing (a 7.692 ns bound from ``tp_clk``
registers) 0.97 ns short, where one NAND3 drove three far selects.

Attempts 7 to 10 dealt with the test-port side, whose decodes start at the
test port in the west end and reach the register file late. Tapping the
decode ``nor2_1`` directly gave -2.77 ns (attempt 7), buffered copies
-0.05 ns (attempt 8), with the last bit's mux 256 um from its flip-flop,
since the muxes nearby were taken. Attempt 9 moved the flags off the muxes
and built each STATUS bit as an OR into the old data from NAND2 gates and
an inverter, but two bits took the two NAND2 gates of one cluster. Attempt
10 takes one general cluster for each bit first and puts all of the bit's
gates there, which met the route check.

The release run on attempt 10 was stopped after its first checks. Its
frozen check failed only on the list of layers, which held Metal1 to Metal4
where it should hold the layers above them, and its power and IR checks
could not find the virus run, whose name in the patched copy carries the
cases' folder. Both are mended in ``signoff/gme_eco.toml``. It also found a
reset buffer over the capacitance limit (347.8 fF for 300), which the stage
loaded with a far flip-flop, and a setup miss of 0.130 ns behind the reply
cut of bit 6, where a ``nand4_1`` drove 72 fF to a control cluster's
``a21o_1`` 120 um away. Attempts 11 to 13 worked on that wire. A buffer at
the cut's driver (attempt 11) and an AND-OR in a general cluster (attempt
12) only moved the miss to other bits, since the free gates lie 70 to 260 um
of wire from the cuts. Attempt 13 chooses each cut by its slack less the
wire to the nearest free AND-OR and misses by 0.045 ns at one endpoint::

   u_output._5345_/Y (sg13g2_nand4_1)        0.250 ns
   spare_g081_a21oi_1_0/Y (sg13g2_a21oi_1)   0.142 ns
   spare_g081_inv_2_1/Y (sg13g2_inv_2)       0.168 ns
   load_slew66046/X (sg13g2_buf_1)  58.5 fF  0.407 ns
   u_output.reply_entry[7]/D                 slack -0.045 ns

3 Result
========

Attempt 13 is the last layout. It uses 45 spares in 14 clusters, as the
following table gives, and every other spare keeps release 1.3's ties.

============  ==========================================================
Cluster       Spares in use
============  ==========================================================
spare_c006    ``nor2_1``
spare_c007    ``nor2_1``
spare_g016    ``buf_2``
spare_g053    ``dfrbp_1``, ``nand2_1`` (a flag)
spare_g054    ``a21oi_1``, ``inv_2``, ``nor2_1`` (a reply bit)
spare_g080    ``a21oi_1``, ``inv_2``, ``nor2_1`` (a reply bit)
spare_g081    ``mux2_1``, ``nand3_1``, ``a21oi_1``, 2 ``nor2_1``, 2 ``nand2_1``, 2 ``inv_2``
spare_g082    ``buf_2``, ``nand3_1``, ``a21oi_1``, 2 ``nor2_1``, 2 ``nand2_1``, 2 ``inv_2``
spare_g083    ``buf_2``, ``a21oi_1``, ``inv_2``, ``nor2_1`` (a reply bit)
spare_g107    ``buf_2``
spare_g110    ``mux2_1``, ``nand3_1``, ``nor2_1``, 2 ``nand2_1``, ``inv_2``
spare_g111    2 ``dfrbp_1``, 2 ``nand2_1`` (two flags)
spare_g141    ``buf_2``
============  ==========================================================

By type they are 10 ``nor2_1``, 9 ``nand2_1``, 8 ``inv_2``, 5 ``buf_2``, 5
``a21oi_1``, 3 ``dfrbp_1``, 3 ``nand3_1`` and 2 ``mux2_1``. The stage's
report (``reports/.../eco/eco_connections.rpt``) gives the distance from
each spare to every cell it now connects, and ``spares_used.csv`` the net
of each of their 138 pins. Six spares were left out after the router's
rounds: both buffers of g054 and both flip-flops of g081 and of g082.

One hundred nets changed: the spares' outputs, the tapped nets, the cut
nets and the tie nets that lost loads. None of them had a wire on Metal5 or
above in release 1.3, the new wiring keeps to Metal1 to Metal4 and Via1 to
Via3, and sign-off's frozen check passes with Via4 to TopMetal2 held. The
fill step removed the fill within 0.42 um of the new wires, 494 shapes on
Metal2, 230 on Metal3 and 258 on Metal4, of about 623,800, and drew none.

The following table compares the figures that were measured on both.

=============================  ==============  ==============  ===================
Figure                         Release 1.3     Release 1.4     Run of release 1.4
=============================  ==============  ==============  ===================
Setup, sign-off, slow corner   +0.217 ns       -0.045 ns       eco14-13, quick
Hold, sign-off, fast corner    +0.062 ns       +0.062 ns       eco14-13, quick
Setup, route check             +0.233 ns       +0.216 ns       eco14-13
Hold, route check              +0.099 ns       +0.101 ns       eco14-13
Router DRC                     0               0               eco14-13
Routed nets                    153,058         153,106         eco14-13
Electrical, frozen             pass            pass            eco14-13, quick
Cells, places, base layers     ---             unchanged       eco14-13, quick
=============================  ==============  ==============  ===================

4 Checks on the ECO
===================

On attempt 10's layout, whose netlist differs from the last only in the
reply side, the project's checks gave the following. The spare check with
the stage's list passed (40 spares, every pin on its listed net, runs/
spare_check.rst section 6.4). Both reset runs passed (``RESET X PASS`` on
the patched RTL's synthesis and on the routed netlist), memory BIST passed
on all 18 macros and scan shifted through all 16 chains of 22,546
flip-flops in the final netlist. The clock check gave skew 0.345, 0.223 and
0.150 ns and insertion 2.516, 1.712 and 1.255 ns at the slow, typical and
fast corners. In the stopped release run, sign-off's bench, gatesim (24 of
24, the patched bench on the netlist), coverage, mutants and crossings
passed. The equivalence job gave INCONCLUSIVE, as ``signoff/pending``
states, and was not run on the last layout.

5 Not done
==========

The whole release run was not run on the last layout, so sign-off's equiv,
rtl, power, IR, DRC and LVS checks have no result on release 1.4, nor have
the kit's density deck and extra rules or the hand-off views. The gap of
0.045 ns stands, and the stage could take it up by moving the cut of bit 7
or by allowing the control clusters' a21o_1 beside the other cuts.
