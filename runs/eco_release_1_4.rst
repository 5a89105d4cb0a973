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
paths are patched on their data. The test-port read flip-flop of ID bit 0
takes a spare mux in front of its D pin, and that of bit 1 an OR of the
read of address 0 into its old data, built from a NOR2 and an inverter.
Each of STATUS bits 5 to 7 takes an OR of the flag into its old data, built
with its own decode of address 1 in one general cluster beside the
flip-flop. The decodes of the reads of addresses 0 and 1 reach the bits
through a spare buffer beside each. The reply queue's read data takes an
AND-OR (an ``a21oi_1`` and an inverter in one general cluster, with a
select gate beside them) on a net in front of each of bits 0, 1, 5, 6 and
7. The selects read decodes that the read muxes of release 1.3 already
hold, found by function (``scripts/eco_nets.py``), through buffered copies.

2 Attempts
==========

Each attempt ran the whole stage on the same rebuilt release 1.3 database
(checksums of ``releases/release_1_3.md5``). Attempts 1 to 10 were judged
by the project's route check as it then stood (``make check-route`` on the
variant ``eco``), whose extraction section 2.1 shows to be unscaled and
optimistic on these paths. Release 1.3 itself read +0.233 ns there.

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

2.1 Judging a layout as sign-off does
-------------------------------------

On attempt 13 the route check read +0.360 ns at ``u_output.reply_entry[7]``
where sign-off read -0.045 ns, a gap of 0.405 ns, against about 0.016 ns on
release 1.3's own worst paths. The same path was timed in the layout tool
with four sets of inputs, so that each difference could be taken alone:

=======================================================  ==========
Timer inputs                                             Slack (ns)
=======================================================  ==========
own extraction, unscaled, layout SDC (the route check)   +0.360
own extraction, unscaled, sign-off's constraints         +0.360
sign-off's SPEF, sign-off's constraints                  -0.046
sign-off's SPEF, layout SDC, both corners loaded         -0.046
own extraction scaled by 1.12 (slow) and 0.88 (fast)     -0.152
sign-off                                                 -0.045
=======================================================  ==========

The constraints and the timer make no difference. The gap is in the wire
capacitance. Sign-off scales the extracted capacitance by 1.12 at the slow
corner (its SPEF header reads ``*C_UNIT 1.12 PF``), and the route check
read its extraction unscaled. The path is made of weak gates that drive
long wires with input slews of 0.3 to 0.8 ns (``_6104_``, a
``sg13g2_nand2b_1``, takes 1.16 ns to drive 81 fF), so its delay follows
the capacitance almost in proportion, about 0.034 ns of slack for each
percent. Release 1.3's worst paths start at the SRAMs' outputs and drive
short wires, which is why the gap stayed small there.

Scaled, the route check read 0.1 to 0.35 ns less than sign-off. On the
same nets the layout tool's extraction of its own database gives 1 to 3.5%
more capacitance than sign-off's (``net51283`` 238.9 fF against 231.0 fF,
``eco_cfg_high_zero_copy`` 298.1 fF against 288.2 fF, both unscaled), and
0.5% of that is the metal fill. OpenROAD's extraction of sign-off's
database with the same rules file gives sign-off's values to the last
digit. The layout tool also times a mux whose select feeds its data input
0.2 ns slower than sign-off's timer does (ID bit 1 of the test port,
-0.112 against +0.096 ns with the same SPEF).

The route check now writes the DEF from the routed database, and a second
session in OpenROAD extracts it with the kit's rules, scales each corner's
copy as sign-off does, and times it (``scripts/route_timing.tcl``). The
fill-timing bound reads the DEF the same way. The following table gives
the ECO endpoints among the ten worst of each path group on attempt 13,
before and after the change.

==================================  ==========  ===========  ===========
Endpoint                            Sign-off    Route check  Route check
                                    (ns)        before (ns)  after (ns)
==================================  ==========  ===========  ===========
``u_output.reply_entry[7]``         -0.045      +0.360       -0.045
``u_output.reply_entry[64]``        +0.021      +0.421       +0.021
``u_output.reply_entry[121]``       +0.032      +0.431       +0.032
``u_output.reply_entry[178]``       +0.043      +0.442       +0.043
``u_regs.tp_rdata[0]``              +0.032      +0.454       +0.032
``u_regs.tp_rdata[1]``              +0.096      +0.311       +0.096
``u_regs.tp_rdata[6]``              +0.156      +0.568       +0.156
``u_regs.tp_rdata[5]``              +0.499      ---          +0.499
``u_regs.tp_rdata[7]``              +0.661      ---          +0.661
==================================  ==========  ===========  ===========

All nine agree to the picosecond. The "before" column is the old check's
extraction timed with sign-off's constraints. The ECO stage itself now
also times release 1.3 with its extraction scaled by 1.12 when it scores
the cuts. From attempt 14 on, every figure below is sign-off's (``signoff
run signoff/gme_eco.toml --only slack,electrical,frozen``, each with its
own ``--out``) or is named as the project's.

2.2 Attempts 14 to 16
---------------------

The worst path of attempt 13 ended in a ``buf_1`` of release 1.3
(``load_slew66046``) that drove 58.5 fF to the next gate of the read mux.
The cut lay in front of it, so the ECO's two gates sat 60 um away and the
buffer still drove the long wire. Scored by distance alone, at 5 ps a um,
every cut behind a long wire lost, whatever its slack.

Attempt 14 scores each cut by its slack in release 1.3, with the scaled
extraction, less the delay of the wire that it adds: about 1.5 ps a um
divided by the drive strength of the gate that drives it. The cut's driver
then drives the wire to the ``a21oi_1`` in place of its old wire, and the
inverter (drive 2) the wire on to the old loads. The free ``a21oi_1`` is
chosen with the cut. Bit 7's cut moved to ``u_output._2282_``, the branch
of the read mux that address 1 takes, with 0.967 ns of slack against
0.36 ns on the path through ``_5345_``, which the ECO no longer touches.
Bits 1 and 6 moved too. ID bit 1 became a NOR2 and an inverter, in place of
the mux whose select also drove its data input. The fill cleared around the
new wires is drawn again where it keeps its spacing (section 3).

Attempt 14 met sign-off's setup at +0.116 ns, with every reply path off the
list of worst paths. Its worst path was the test port's ID bit 0, where
the decode of address 0, a spare ``nor2_1``, drove 112 fF to both ID bits
in 1.33 ns. The project's fill-timing bound, with every fill shape tied to
ground, read -0.022 ns there. Attempt 15 put a spare ``buf_2`` beside that
NOR2, which took ID bits 0 and 1 off the list, and left STATUS bit 6 worst
at +0.112 ns in sign-off and -0.041 ns in the bound: the decode of address
1, another ``nor2_1``, drove 111 fF to the three STATUS bits' clusters in
1.50 ns::

   spare_g081_nor2_1_1/Y (sg13g2_nor2_1)    111.3 fF  1.500 ns
   spare_g082_nand3_1_0/Y (sg13g2_nand3_1)   34.0 fF  0.998 ns
   spare_c007_nor2_1_0/Y (sg13g2_nor2_1)     44.1 fF  0.753 ns
   u_regs.tp_rdata[6]/D                               slack +0.112 ns

Attempt 16 buffers that decode too. The following table gives the three
attempts.

=======  ========================================  ==========  ==========  ==========  =======
Attempt  Change                                    Sign-off    Route       Fill        Touched
                                                   setup (ns)  check (ns)  bound (ns)  nets
=======  ========================================  ==========  ==========  ==========  =======
14       cuts by slack less a driver-aware wire    +0.116      +0.116      -0.022      101
         cost, ID bit 1 as NOR2 and inverter,
         fill drawn again
15       buffer on the decode of address 0         +0.112      +0.112      -0.041      102
16       buffer on the decode of address 1         +0.216      +0.216      +0.219      103
=======  ========================================  ==========  ==========  ==========  =======

Each met hold at +0.062 ns in sign-off, the electrical check (28 of 28)
and the frozen check (12 of 12). The stage is repeatable: attempt 14 was
run twice, once after an unrelated change to the make include, and its
routed and spliced DEF came out byte for byte the same.

3 Result
========

Attempt 16 is the last layout. It uses 48 spares in 12 clusters, as
doc/integration.rst (section 6) gives by cluster and by type, and every
other spare keeps release 1.3's ties. By type they are 11 ``nor2_1``, 9
``nand2_1``, 9 ``inv_2``, 7 ``buf_2``, 5 ``a21oi_1``, 3 ``dfrbp_1``, 3
``nand3_1`` and 1 ``mux2_1``. The stage's report
(``reports/.../eco/eco_connections.rpt``) gives the distance from each
spare to every cell it now connects, and ``spares_used.csv`` the net of
each of their 143 pins. Seven spares were left out after five of the
router's rounds: both buffers of g054 and the flip-flops g054 1, g082 0
and 1 and g083 0 and 1. The sixth round routed with no violation.

One hundred and three nets changed: the spares' outputs, the tapped nets,
the cut nets and the tie nets that lost loads. None of them had a wire on
Metal5 or above in release 1.3, the new wiring keeps to Metal1 to Metal4
and Via1 to Via3, and sign-off's frozen check passes with Via4 to
TopMetal2 held. The fill step removed the fill within 0.42 um of the new
wires, 492 shapes on Metal2, 219 on Metal3 and 270 on Metal4 of about
623,800, and drew 386, 67 and 216 smaller shapes inside their outlines.

The following table compares the figures that were measured on both
releases.

=============================  ==============  ==============  ==============================
Figure                         Release 1.3     Release 1.4     Run of release 1.4
=============================  ==============  ==============  ==============================
Setup, sign-off, slow corner   +0.217 ns       +0.216 ns       eco14-16, quick
Setup, ECO's worst endpoint    ---             +0.272 ns       eco14-16, quick
Hold, sign-off, fast corner    +0.062 ns       +0.062 ns       eco14-16, quick
Setup, route check             +0.217 ns       +0.216 ns       eco14-16 (mended check)
Hold, route check              +0.076 ns       +0.076 ns       eco14-16 (mended check)
Fill bound, setup and hold     pass            +0.219, +0.083  eco14-16
Router DRC                     0               0               eco14-16
Routed nets                    153,058         153,109         eco14-16
Electrical, frozen             pass            pass            eco14-16, quick
Cells, places, base layers     ---             unchanged       eco14-16, quick
Metal3 global density          34.5%           34.47%          release run, eco14-16
=============================  ==============  ==============  ==============================

Release 1.3's route-check figures in this table are those of the mended
check on its database as rebuilt in this session, from which every attempt
starts.

4 Checks on the ECO
===================

A clean clone of commit 227a44f ran ``make signoff SIGNOFF_FLAGS="--release
-j 10"`` from an empty ``build/``. It rebuilt release 1.3 from synthesis
to GDS, whose netlist and DEF matched ``releases/release_1_3.md5``, and ran
the ECO stage, whose final DEF and netlist came out byte for byte the same
as attempt 16's in the working tree. It then ran the project's checks on
the ECO's layout and netlists, which gave the following.

=======================================  =====================================================
Check                                    Result
=======================================  =====================================================
Floorplan and spare cells, with the      floorplan targets met; 48 spares in use, each on
stage's list (``check-chains``)          its listed nets, 16 chains balanced
Route check                              setup +0.216 ns, hold +0.076 ns, router DRC 0
Reset run, four states                   ``RESET X PASS`` on the patched synthesis and on
                                         the routed netlist
Memory BIST, routed netlist              ``BENCH PASS``, all 18 macros
Scan shift, routed netlist               all 16 chains pass, 22,546 flip-flops
Clock check after routing                skew 0.344 / 0.223 / 0.150 ns, insertion 2.516 /
                                         1.712 / 1.255 ns at slow / typical / fast
Fill-timing bound, fill grounded         setup +0.219 ns (slow), hold +0.083 ns (fast);
                                         +0.216 and +0.076 ns without the fill
Netlist proof against the patched        ``NETLIST EQUIVALENCE PASS`` (runs/eco_equivalence.rst)
RTL's synthesis
=======================================  =====================================================

The run then stopped at the views, because the ECO's variant has no
``6_final.sdc`` (the stage copies release 1.3's constraints as
``6_1_fill.sdc``). The views now take that file (commit 8b9eaf5), and the
same checkout, pulled to 8b9eaf5, went on with ``make signoff -o eco -o
eco-checks SIGNOFF_FLAGS="--release -j 10"``, which skips the ECO and the
checks that had passed and runs the views, the density deck, the long
bench run and the whole sign-off. The release run gave ``SIGNOFF FAIL`` with 28 checks passed, three
failed (equiv, rtl, record) and three not applicable (rebuilt, levels,
faults). Every layout check passed: slack (setup +0.216 ns, hold +0.062
ns), electrical, frozen, parasitics, corners, clocks, power (319.98 mW on
the virus window), IR, DRC, LVS, antenna, routing, grid, macros and
crossings, as did the patched bench, gatesim, coverage and mutants. The
density deck gave Metal3 34.47% and TopMetal2 0%, both rows of
``signoff/pending``, and the long bench run passed. The record check
failed because ``runs/signoff.csv`` holds no row for ``gme-eco``, which
only a run with ``--record`` writes.

Sign-off's equiv and rtl checks failed on five registers, the reply
queue's four entries of bit 7 and ``u_regs.tp_rdata[7]``, all of which
read ``STATUS`` bit 7, and found no partner for ``u_regs.dropped_seen``::

   fail registers: 5 of 22548 registers' next states differ from the synthesised netlist:
     u_output.reply_entry[121], u_output.reply_entry[178], u_output.reply_entry[64],
     u_output.reply_entry[7], u_regs.tp_rdata[7]
   note: 1 registers of the synthesised netlist have no partner: u_regs.dropped_seen

The ECO sets the dropped-write flag from ``u_regs._1186_``, which
``scripts/eco_nets.py`` had taken for the complement of the dropped-write
event. It is the complement of the counter's enable, the event while the
counter is below 0xFFFF. None of the 4,096 random states of the net search
held a saturated counter, so the two looked alike. The patch set the flag
on every dropped write. The two differ only with the counter saturated and
the flag clear, which no run from reset reaches, and the project's netlist
proof had needed an invariant for exactly this flag (runs/eco_equivalence.rst,
section 4). Sign-off pairs registers by their next state alone, so it
could not.

Attempt 17 taught the net search to hold the counters near saturation (each
bit one in seven eighths of the states). It then found the event's only
net, ``u_regs._1185_``, and tapped it through a spare inverter, but that
net has wires on Metal5, so the change would have reached a mask that
release 1.4 holds. It was dropped. The patch instead now sets
``dropped_seen`` on the counter's enable, as the layout does, which is the
same behaviour from reset (commit cd1f91f). The layout stays attempt 16's.

On the same checkout, pulled to cd1f91f, the patched RTL was synthesized
again and sign-off was run on the unchanged layout with ``--only
lock,design,bench,coverage,gatesim,equiv,rtl``. All seven passed: lock,
design, bench (16 of 16), coverage, gatesim (24 of 24), equiv (6 of 6) and
rtl (7 of 7). The netlist proof passed against the new synthesis, and the
project's equivalence job proved the new synthesis equal to the patched
RTL (``Verdict: EQUIVALENT (exit 0)``).

5 Not done
==========

Release 1.4 is not signed off. Every check of sign-off passed on attempt
16's layout in the release run of 8b9eaf5 but equiv, rtl and record, and
equiv and rtl passed on the same layout once the patch had changed
(cd1f91f), but no whole release run has been made since, so no single run
gives ``SIGNOFF PASS``. The next step is ``make signoff SIGNOFF_FLAGS="--release
--record -j 10"`` from a clean checkout, about 2 hours 45 minutes, which
also writes the ``gme-eco`` row of ``runs/signoff.csv`` that the record
check asks for.

The kit's extra rules were not run on release 1.4's GDS. They need the
machine alone for hours (their layer derivations took 1 hour 44 minutes on
the whole die, runs/extra_drc.rst), and the session's time went to the
release run and the flag's fix. The project's equivalence job still gives
no verdict on an ECO netlist, and the netlist proof stands in for it.
