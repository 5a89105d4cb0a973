# Ischitella-GME

Ischitella-GME is the global and parallax-layer motion estimator of a 1080p
frame-rate converter. It takes the block matcher's 8,160 vectors of a frame on
its north stream, fits up to four affine motion layers to them in eight
fit-relabel passes, and sends the layer parameters and a label for every
16 x 16 block to the interpolator on its south stream. It is one flat block,
`gme`, in IHP SG13G2 at 130 MHz, with 18 SRAM macros.

![Placed layout of release 1.3, spare-3, a06c76e](runs/gme_placed.png)

The spare-cell clusters of release 1.3 are marked in
[runs/gme_spares.png](runs/gme_spares.png), and the region of release 1.4's
metal-only change, with the spares in use and the rerouted nets, in
[runs/gme_eco_region.png](runs/gme_eco_region.png).

## Targets and results

Figures name the run (listed in `runs/README.rst`) and the commit that gave
them.

Release 1.4 is a metal-only ECO on release 1.3: `ID` reads revision 2
(0x474D4502) and `STATUS` bits 5 to 7 flag abandoned frames, stray beats and
dropped writes (doc/interface.rst, section 5). The RTL and bench change is a
patch in `eco/` on a copy, the ECO stage is `make eco` (flow/README.rst,
section 11), and its sign-off configuration is `signoff/gme_eco.toml`. Its
layout is the stage's attempt 16, commit 0f3f082 (runs/eco_release_1_4.rst).
It uses 48 spare cells and changes 103 nets on Metal1 to Metal4 and Via1 to
Via3, with their fill. The masks it changes are those of Metal1 to Metal4
and Via1 to Via3, with the fill on Metal2 to Metal4. Sign-off's frozen check
finds no cell added, removed, resized or moved and no change to the base
layers, the clock tree, the pins, the outline or the layers from Via4 up.
Sign-off's timing gives +0.216 ns of setup slack at the slow corner, the
same path as release 1.3's, with the ECO's worst endpoint at +0.272 ns, and
+0.062 ns of hold (eco14-16, 0f3f082). The project's equivalence job gives
no verdict on an ECO netlist, so a netlist-to-netlist proof stands in for
it (runs/eco_equivalence.rst). A clean checkout's `make signoff` rebuilt
release 1.3 and the ECO byte for byte and passed every project check, and
its release run passed 28 of sign-off's checks, among them slack, frozen,
power, IR, DRC and LVS, but failed equiv, rtl and record. Equiv and rtl
failed on the dropped-write flag, which the layout sets from its counter's
enable and the patch set from the event, a difference that no run from
reset reaches. The patch now takes the enable (cd1f91f), and sign-off's
equiv, rtl, gatesim, bench and coverage pass on the unchanged layout.
**Release 1.4 is not signed off:** no whole release run has been made since
that fix, so the record check has no row, and the kit's extra rules were
not run on its GDS. Both stand in `signoff/pending`. `make signoff` builds
and judges release 1.4, and `make signoff-1.3` release 1.3.

Release 1.3 is commit e02f8ec. It is a new base layout of the RTL of
release 1.2, from synthesis to GDS, with 3,399 spare cells in 177 clusters
for later changes in the metal layers alone (flow/README.rst, section 8;
doc/integration.rst, section 6). The outline and every pin are those of
release 1.2, which sign-off's frozen check confirms against release 1.2's
DEF. A clean clone of e02f8ec ran `make signoff SIGNOFF_FLAGS="--release -j
12"`, which rebuilt release 1.2 for the frozen check, laid out the RTL, ran
the project's checks, the kit's density deck and the long bench run, and
gave SIGNOFF PASS in the release run release-1.3, 31 checks passed
(`runs/release_1_3.rst`). The design is signed off.

Release 1.2 is commit a66cbb4, the header ECO on release 1.1, signed off in
the release run release-1.2 (`runs/release_1_2.rst`). Release 1.1 is commit
52f2fac, signed off in release-1.1 (`runs/release_1_1.rst`). `make
release-1.2` and `make release-1.1` rebuild them from their own commits
under `build/` and check their netlist and DEF against `releases/`. Project
targets outside the sign-off command stay open, each with a row in
`signoff/pending`: global routing still ends with a small overflow before
detailed routing, the kit's global Metal3 density is short of 35% and
TopMetal2, which belongs to the chip, has none, and the kit's extra rules,
which sign-off leaves out of this block, leave four markers inside the kit's
two-port SRAM cell (`runs/extra_drc.rst`).

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock, setup at the slow corner | 7.692 ns, slack >= 0 in every mode | +0.217 ns by sign-off; +0.180 ns in func with the fill tied to VSS (project's bound) | release-1.3, e02f8ec; spare-3, a06c76e |
| Hold, both corners | slack >= 0 in every mode | +0.062 ns by sign-off at the fast corner, every mode; +0.095 ns in func with the fill tied to VSS | release-1.3, e02f8ec; spare-3, a06c76e |
| Frame latency, eight passes | <= 20,000 cycles | 18,590 cycles | release-1.3, e02f8ec |
| Size | about 105,000 cells (planned) | synthesis 121,530 cells; final netlist 151,491 function cells with scan, clock tree and repair, plus 3,399 spare cells and 18 macros | spare-record, a06c76e; spare-3, a06c76e |
| Spare cells | a release 1.2 change within 200 um of the output register, a few gates and two flip-flops within 100 um of any point, 1 to 2% of cell area | 165 general and 12 control clusters, 44,188 um2, 1.6% of the cell area; 40 `a21o_1` and the whole decode within 200 um of the output register; every sample outside the macro keep-outs within 100 um of a cluster | spare-3, a06c76e |
| Outline | 4:1 at 62% starting utilization, kept from release 1.2 | die 4974.24 x 1243.62 um, core at 62.2% at freeze; routed 73.3% with the spare cells, 72.6% without; outline, pins and pin order as release 1.2 (sign-off's frozen check) | spare-3, a06c76e; release-1.3, e02f8ec |
| Clock skew, registers and macro pins | <= 0.6 ns every corner | 0.342 / 0.221 / 0.141 ns slow / typical / fast after routing | spare-3, a06c76e |
| Clock insertion delay | <= 3.0 ns every corner | 2.371 / 1.558 / 1.093 ns after routing | spare-3, a06c76e |
| Global-route overflow before detailed routing | none | 16 (241 on release 1.1), a miss, see runs/spare_layout.rst | spare-3, a06c76e |
| Router DRC | none | 0 | spare-3, a06c76e |
| DRC (main rules) and LVS of the GDS | clean | DRC 0 markers over the kit's 590 main rules on the filled GDS, LVS clean | release-1.3, e02f8ec |
| DRC, the kit's density and extra rules | clean | density on release 1.3's GDS: every window rule passes, global Metal3 34.5% (kit's 35%) and TopMetal2 0% (the chip's layer) fail; extra rules, on release 1.1's GDS only: all 272 run, with markers only inside the kit's two-port SRAM cell (M2.c1, 4), not rerun since, see runs/extra_drc.rst | release-1.3, e02f8ec (density); by hand on release 1.1's GDS (extra rules) |
| Static IR drop at virus power | <= 1.6% a rail (2% at 1.25 times) | VDD 1.50% (18.0 mV), VSS 1.44% (17.3 mV) at the five taps a rail, spare cells included | release-1.3, e02f8ec |
| Power on the virus window | --- | 320.0 mW (macros 145.3 mW, spare cells 2.3 mW) | spare-record, a06c76e |
| Equivalence, netlist to RTL | proved | proved by sign-off (equiv and rtl) and by the project's job, with the spare cells in the netlist | release-1.3, e02f8ec; spare-3, a06c76e |
| Scan chains | 16, balanced within one | 16 of 1,409 or 1,410, no spare flip-flop in a chain, all shift in the final netlist's simulation | spare-3, a06c76e |
| Memory BIST, final netlist | passes on all 18 macros | passes | spare-3, a06c76e |
| Reset state, four-state netlist simulation | no control output unknown | passes on both netlists | spare-3, a06c76e |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | release-1.3, e02f8ec |
| Coverage | 90% lines and branches | 99.6% lines, 98.0% branches | release-1.3, e02f8ec |

`LANES` is 4: it is the smallest count that meets the latency and the nearest
to the planned size (`runs/trial_synthesis.rst`). This block is one flat
level, so its flat timing is the level's own timing.

## RTL freeze

The RTL is frozen at commit d49ae57. From there on it changes only for a
reason from a report, a review or a failing test, named in the commit. The
frozen netlist holds 120,509 cells with 3,764,948 um2 of cells and macros,
which at 62% needs a core of 6,072,497 um2. The outline is frozen with it:
die 4974.24 x 1243.62 um, 6,186,060 um2, with a core of 4954.08 x 1220.94 um
(323 rows), which holds the frozen netlist at 62.2%, within one row of 62%.

The only change since release 1.1 is the header's frame-error counters
(93bc88c), made for the specification's change to the parameter packet.
Release 1.2 laid it out by ECO, and release 1.3 by a new layout.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `doc/` | Specification, interface, verification plan, design review |
| `model/` | Bit-exact reference model and the case generator |
| `tests/cases/` | Generated cases read by the bench |
| `tb/` | Self-checking top-level bench |
| `constraints/` | SDC for the modes `func`, `scan` and `bist` |
| `flow/` | Floorplan, pin, power-grid, placement and clock scripts |
| `releases/` | Checksums of the earlier releases' netlist and DEF |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration and open items |
| `tools/` | The commands of the team's synthesis, layout, simulation and equivalence tools |
| `runs/` | Table and records of the runs |

## Tools

The project needs the installed sign-off command `signoff`, which judges the
design; only its verdict SIGNOFF PASS counts as signed off. Synthesis, layout,
simulation and equivalence run on the team's tools, whose versions, commands
and the step each runs are given in `tools/README.rst`. OpenROAD draws the
pictures, and the OpenROAD flow scripts in `$FLOW_HOME` with the IHP SG13G2
kit in `$PDK_ROOT` carry the layout.

## Test command

```
make ci
```

runs the sign-off command's lock, design and bench checks and its mutants,
lays out the current RTL (release 1.3) from synthesis to GDS, and runs the
project's checks of the placed and routed layout and its netlists
(floorplan and spare cells, chains, route, equivalence, reset, netlist BIST,
scan shift, clock tree and fill timing). From a clean clone of 8b9eaf5 with
an empty HOME it passed all 13 steps in about 20 minutes, beside a release
run. The
ECO stage of release 1.4 (12 to 20 minutes in up to twelve routing rounds)
and its checks do not fit CI's 30 minutes with the base layout, so they run
in `make eco`, `make eco-checks` and `make signoff`. The
rebuilds of releases 1.1 and 1.2 and the long bench run `make bench-long`
(24 minutes) are left out of CI. `make signoff` builds release 1.3 with
`make release-1.3`, the ECO with `make eco`, runs `make eco-checks` (the
project's checks and the netlist proof), the views, the kit's density deck,
the long bench run and the whole sign-off on `signoff/gme_eco.toml`. From a
clean checkout of 227a44f it ran to the views in about 30 minutes, and after
the fix of 8b9eaf5 the rest took about 48 minutes (runs/eco_release_1_4.rst,
section 4). `make signoff-1.3` is the command that gave release-1.3 from a
clean checkout of e02f8ec.
