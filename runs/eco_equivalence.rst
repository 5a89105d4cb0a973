.. ===========================================================================
.. eco_equivalence.rst   Equivalence of the ECO netlists at register cuts
.. ===========================================================================

==========================================
Equivalence of the ECO netlists
==========================================

1 Run
=====

Attempt 13's netlist is the final routed netlist of the release 1.4 ECO.
It is release 1.3's netlist with spare cells rewired, so it holds the scan
flip-flops, the clock tree and the unused spares. The project's equivalence
job gave no answer on it, because its search for register pairs ran out of
budget with 359 registers unpaired. This run proves the netlist equal to a
synthesis of the patched RTL with ``scripts/netlist_equivalence.py``, a
netlist-to-netlist check on Yosys and ABC. The inputs were copies of the
ECO stage's final netlist, of the synthesis of the patched RTL and of the
register map that the stage writes::

   python3 scripts/netlist_equivalence.py \
      --reference inputs/patched_synth.v \
      --implementation inputs/eco_final_attempt13.v \
      --register-map inputs/register_map.txt \
      --liberty $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
      --macro-liberty $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
      --macro-liberty $SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib \
      --macro-liberty $SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
      --invariant u_regs.dropped_seen=u_regs.dropped_writes \
      --output attempt13

Here ``$SRAM`` is ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib``. The
run took 123 s of wall time. The two netlists are mapped side by side with
two threads each, and Yosys peaked at 1.6 GB on the synthesized netlist and
2.0 GB on the routed one. The script itself peaked at 0.6 GB, and ABC's
proof took 14 s on one thread.

2 Method
========

Both netlists are cut at their state. Each flip-flop becomes a free input,
its state, and four compared outputs: its next-state function (the scan
mux is kept in the routed netlist), its clock, its clear and its preset,
each taken from the cell's Liberty function. The 21 clock gates and the 18
SRAM macros are compared at their pins, matched by instance name. Their
outputs are free inputs, and each input pin is a compared output.
``scan_en`` and ``scan_mode`` are held at 0 in both netlists, because the
synthesized netlist also reads ``scan_mode`` in its reset mux, and
``scan_out`` is left out. Yosys maps each cut netlist to gates with the
cells' Liberty functions, and ABC's ``cec`` proves the two equal, matching
inputs and outputs by name.

Registers are matched by name without the synthesis suffix (such as
``$_DFFE_PP0P_``). The three spare flip-flops that hold the new flags take
their names from the register map. Matched registers must reset alike, and
all 22,561 pairs reset to 0 while ``RESET_B`` is low. The following table
gives the cell pairs.

==================  ==================  =======
Synthesized cell    Routed cell         Pairs
==================  ==================  =======
``dfrbpq_1``        ``sdfrbpq_1``       22,097
``dfrbpq_1``        ``sdfrbpq_2``       395
``dfrbpq_2``        ``sdfrbpq_1``       27
``dfrbpq_2``        ``sdfrbpq_2``       39
``dfrbpq_1``        ``dfrbp_1`` (flag)  3
==================  ==================  =======

Note that the count includes 12 joined registers (section 3).

3 Registers in one netlist only
===============================

The routed netlist holds 327 spare ``dfrbp_1`` flip-flops that have no
partner. None of their outputs is loaded, so they are left out, and a
register without a partner whose output is loaded would fail the run.

The synthesized netlist holds 12 registers that the routed one lacks:
``block_valid``, ``product_valid[0]``, ``product_valid[1]`` and
``res_valid`` of lanes 1 to 3. The routed netlist holds lane 0's copy of
each alone. Each lane's copy has the same data, clock and reset nets as
lane 0's, so they are equal from reset on. The script pairs such a register
with the equal one when its cell function and input nets match, with
register outputs taken by their pair, and then compares its four functions
with the partner's in the same cut. A wrong pairing would fail the proof.
The ``res_valid`` copies of lanes 1 to 3 have no load in the synthesized
netlist.

4 Dropped-write flag
====================

Without ``--invariant`` the proof fails on one output::

   Verification failed for at least 1 outputs:  next:u_regs.dropped_seen
   Output next:u_regs.dropped_seen: Value in Network1 = 1. Value in Network2 = 0.
   NETLIST EQUIVALENCE FAIL: not equivalent at next:u_regs.dropped_seen

The ECO sets ``dropped_seen`` through a spare ``nand2_1`` from
``u_regs._1186_``, the complement of the dropped-write counter's enable.
That enable holds the counter's saturation (``dropped_writes`` not
0xFFFF), while the patched RTL sets the flag on every dropped write. The
two differ only with the counter at 0xFFFF and the flag clear. That state
can't be reached from reset, because every count also sets the flag and
the counter never decreases. The proof closes on the other two flags as
they are.

The run therefore gives an invariant, that ``dropped_seen`` is 1 exactly
while a bit of ``dropped_writes`` is 1, as the RTL's comment on the flags
says. In both cut netlists the flag's state is then the OR of the
counter's 16 state inputs. Another 49 outputs are compared. In the routed
netlist's cut they are the OR of the counter's next states and each
counter bit's clock, clear and preset, and in the other cut the flag's own
next state, clock, clear and preset. Together with the matched outputs
they prove the invariant inductive. A wrong invariant fails. A second
``--invariant u_regs.stray_seen=u_regs.dropped_writes``, which ties the
stray-beat flag to the wrong counter, gave::

   NETLIST EQUIVALENCE FAIL: not equivalent at invariant:u_regs.stray_seen/next

5 Result
========

The proof closed. The following table gives its figures.

==================================  ============================
Figure                              Value
==================================  ============================
Registers, synthesized              22,561
Registers, routed                   22,876 (327 spare left out)
Matched by name                     22,546
Matched by the register map         3
Joined to an equal register         12
Clock gates and macros at pins      39 (789 outputs, 3,679 inputs)
Free inputs                         23,468
Compared outputs                    94,075
Logic cells, synthesized / routed   98,895 / 131,993
AIG, synthesized / routed           169,861 / 170,299 AND nodes
Miter                               211,286 AND nodes, 79 levels
ABC's ``cec``                       equivalent, 13.8 s
Run time, peak memory               123 s, 2.0 GB
==================================  ============================

ABC gave these lines::

   cut            : i/o =23468/94075  lat =    0  and = 169861  lev = 60
   cut            : i/o =23468/94075  lat =    0  and = 170299  lev = 62
   cut_cut_miter  : i/o =23468/    1  lat =    0  and = 211286  lev = 79
   Networks are equivalent.  Time =    13.80 sec
   NETLIST EQUIVALENCE PASS

A second run gave the same cut netlists, gate netlists and ABC figures.

6 Failing inputs
================

Each of the following inputs was run with the same arguments as section 1,
but for the one file named.

===============  ==================================================================
Input            Change
===============  ==================================================================
gate changed     ``--implementation bad/eco_gate_changed.v``: the stray-beat flag's
                 ``spare_g111_nand2_1_1`` made a ``sg13g2_nor2_1``
map swapped      ``--register-map bad/register_map_swapped.txt``: the abandoned-frame
                 and stray-beat flags swapped
clock moved      ``--implementation bad/eco_clock_changed.v``: ``CLK`` of
                 ``g_field[0].u_field.bist_addr_q[0]`` moved to ``tp_clk``
===============  ==================================================================

Each failed at the first output that ABC disproved::

   gate changed   NETLIST EQUIVALENCE FAIL: not equivalent at next:u_regs.stray_seen
   map swapped    NETLIST EQUIVALENCE FAIL: not equivalent at next:u_regs.abandoned_seen
   clock moved    NETLIST EQUIVALENCE FAIL: not equivalent at clock:g_field[0].u_field.bist_addr_q[0]

7 Final netlist and the chain to the RTL
========================================

``make eco-netlist-equivalence`` runs the same proof, with the arguments of
section 1, on the stage's own outputs: ``build/eco/synth/gme.v`` and the
final netlist and register map of the variant ``eco``. ``make eco-checks``
runs it in place of the project's equivalence job. It passed on the
netlists of attempts 14, 15 and 16. On attempt 16's, the final layout of
release 1.4, it gave::

   cut points: 22561 registers (12 joined), 39 clock gates and macros, 23468 free inputs, 94075 compared outputs
   abc: cut_cut_miter                 : i/o =23468/    1  lat =    0  and = 211285  lev = 79
   abc: Networks are equivalent.  Time =     9.83 sec
   run time 97 s, peak memory 607 MB here, 1987 MB in one tool
   NETLIST EQUIVALENCE PASS

The patched RTL's synthesis was rebuilt from this checkout during these
runs and came out byte for byte the same as the copy of section 1. The project's equivalence job
proves that synthesis equal to the patched RTL: run with the synthesized
netlist in place of the routed one (``make equivalence
EQUIVALENCE_NETLIST=build/eco/synth/gme.v`` with the ECO's RTL files), it
gave ``Verdict: EQUIVALENT (exit 0)``, with registers free, ``scan_en`` and
``scan_mode`` held at 0 and the 18 macros compared at their pins. The two
proofs together take the final netlist to the patched RTL.

Section 4's flag difference is also what failed sign-off's own equiv and
rtl checks in the release run (runs/eco_release_1_4.rst, section 4). The
patch now sets ``dropped_seen`` on the counter's enable, as the layout
does (cd1f91f). Against that patch's synthesis the proof passed again on
attempt 16's netlist (``NETLIST EQUIVALENCE PASS``), the invariant then
holding on both sides, and sign-off's equiv and rtl passed.

The project's equivalence job was also tried again on attempt 14's netlist,
with the flags renamed and the resets named, and again gave
``INCONCLUSIVE (exit 2)``: its search for a relation between the registers
ran out of its share of the budget at 1,145 s, with 359 registers without
a partner. That row stays open in ``signoff/pending``, with the reason
that the tool gives no verdict.

8 Not covered
=============

The proof is combinational between matched registers. It shows that the
two netlists step alike from any pair of equal states in which the flag
invariant holds, so it rests on the register correspondence, on the
matched reset values and on both netlists starting from reset. It says
nothing of a netlist that starts without a reset. Scan is held off.
Neither the scan mux in the other mode nor the chains' order or shifting
is checked. The SRAM macros and the latch in each clock gate are compared
at their pins, not inside. Only logic function is checked, not timing,
glitches or clock-domain crossings. The comparison is with the synthesized
patched RTL, whose equality to the RTL rests on the project's equivalence
job (section 7).
