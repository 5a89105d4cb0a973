# Ischitella-GME

Ischitella-GME is the global and parallax-layer motion estimator of a 1080p
frame-rate converter. It takes the block matcher's 8,160 vectors of a frame on
its north stream, fits up to four affine motion layers to them in eight
fit-relabel passes, and sends the layer parameters and a label for every
16 x 16 block to the interpolator on its south stream. It is one flat block,
`gme`, in IHP SG13G2 at 130 MHz, with 18 SRAM macros.

![Placed layout of release 1.5, new1, 8f4632d](runs/gme_placed.png)

The spare-cell clusters of release 1.5 are marked in
[runs/gme_spares.png](runs/gme_spares.png).

## Targets and results

Figures name the run (listed in `runs/README.rst`) and the commit that gave
them.

Release 1.5 is a new layout, from synthesis to GDS, of the RTL of `rtl/`
with the patches in `eco/` applied to a copy (`eco/sources.mk`), with the
outline and pins of release 1.2. It carries release 1.4's revision and
error flags and two fixes (runs/release_1_5.rst).

- At a packet boundary of the south stream a waiting status reply no longer
  goes first when the packet before was a reply and a parameter or label
  packet waits (`eco/output.patch`, doc/interface.rst, section 3.1). The
  bench run `test=reads_behind` failed on release 1.4's RTL at 24,012
  cycles of frame latency and passes at 17,934 (reads-behind-1.4,
  reads-behind-fix, 7c6a418).
- The power virus loads four layers whose slopes stay non-zero through four
  passes, with `LAMBDA` = 0x55, so the lanes' slope products, the
  predictions' adders and the relabel penalty toggle in the power window
  (doc/power.rst, section 1). Power on release 1.5's layout rose from 323.6
  to 326.8 mW and the drop by 0.1 mV, so the grid was not changed
  (new1-ir, new1-ir-v2, 8f4632d).

A clean clone of 046eff8 ran `make signoff`, which rebuilt release 1.2 for
the frozen check, laid out the patched RTL file for file as new1 and CI,
and passed every project check. Run release-1.5-record then wrote
runs/signoff.csv with `--record` (2a92abe), since sign-off takes it in a run
of its own, and the same checkout at 2a92abe ran `make signoff-run
SIGNOFF_FLAGS="--release -j 12"`: **SIGNOFF PASS, 31 checks passed** in the
release run release-1.5-run, with the density deck OPEN on the two listed
rules alone and the long bench run passed (`runs/release_1_5.rst`). Release
1.5 is signed off.

`make signoff` builds and judges release 1.5. Release 1.4, the metal-only
ECO on release 1.3 (runs/eco_release_1_4.rst), was never signed off: its
release run failed equiv, rtl and record, and it was not repeated after
the patch's fix. Its ECO stage (`tools/eco.mk`, `flow/eco_*.tcl`,
`scripts/eco_*.py`, `scripts/netlist_equivalence.py` and
`signoff/gme_eco.toml`) stays in the tree outside the build and CI, and
runs with `make signoff` at commit 50e78f5. Release 1.3 is commit e02f8ec,
a new base layout of release 1.2's RTL with 3,399 spare cells, signed off
in the release run release-1.3 (`runs/release_1_3.rst`). Release 1.2 is commit a66cbb4,
the header ECO on release 1.1, signed off in release-1.2
(`runs/release_1_2.rst`), and release 1.1 is commit 52f2fac, signed off in
release-1.1 (`runs/release_1_1.rst`). `make release-1.2` and `make
release-1.1` rebuild them from their own commits under `build/` and check
their netlist and DEF against `releases/`.

Project targets outside the sign-off command stay open, each with a row in
`signoff/pending`: global routing still ends with a small overflow before
detailed routing, the kit's global Metal3 density is short of 35% and
TopMetal2, which belongs to the chip, has none, and the kit's extra rules,
which sign-off leaves out of this block, were last run on release 1.1's
GDS, with four markers inside the kit's two-port SRAM cell
(`runs/extra_drc.rst`).

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock, setup at the slow corner | 7.692 ns, slack >= 0 in every mode | +0.153 ns by sign-off; +0.146 ns in func with the fill tied to VSS (project's bound) | release-1.5-record, 046eff8; new1, 8f4632d |
| Hold, both corners | slack >= 0 in every mode | +0.090 ns by sign-off at the fast corner, every mode; +0.090 ns in func with the fill tied to VSS | release-1.5-record, 046eff8; new1, 8f4632d |
| Frame latency, eight passes | <= 20,000 cycles, whatever the north stream carries | 18,590 cycles, the largest of the bench's runs; 17,934 cycles with 24,000 reads back to back behind the frame (24,012 on release 1.4's RTL) | release-1.5-record, 046eff8; reads-behind-fix, reads-behind-1.4, 7c6a418 |
| Size | about 105,000 cells (planned) | synthesis 121,595 cells (sign-off's count), 116,950 without buffers and ties; 3,399 spare cells and 18 macros in the final netlist | release-1.5-record, 046eff8 |
| Spare cells | a release 1.2 change within 200 um of the output register, a few gates and two flip-flops within 100 um of any point, 1 to 2% of cell area | 165 general and 12 control clusters, 44,188 um2; 32 `a21o_1` and the whole decode within 200 um of the output register; every sample outside the macro keep-outs within 100 um of a cluster; none in use | new1, 8f4632d |
| Outline | 4:1 at 62% starting utilization, kept from release 1.2 | die 4974.24 x 1243.62 um, core at 62.2% at freeze; placed 71.4%, routed 73.6% with the spare cells; outline, pins and pin order as release 1.2 (sign-off's frozen check) | new1, 8f4632d; release-1.5-record, 046eff8 |
| Clock skew, registers and macro pins | <= 0.6 ns every corner | 0.452 / 0.279 / 0.177 ns slow / typical / fast after routing | new1, 8f4632d; release-1.5-record, 046eff8 |
| Clock insertion delay | <= 3.0 ns every corner | 2.563 / 1.667 / 1.151 ns after routing, mean at the registers 2.383 / 1.557 / 1.083 ns | new1, 8f4632d (mean: 960c431) |
| Global-route overflow before detailed routing | none | 38 (16 on release 1.3, 241 on release 1.1), a miss, see runs/release_1_5.rst | new1, 8f4632d |
| Router DRC | none | 0 | new1, 8f4632d |
| DRC (main rules) and LVS of the GDS | clean | DRC 0 markers over the kit's 590 main rules on the filled GDS, LVS clean (286,387 instances, 156,215 nets, 254 ports) | release-1.5-run, 2a92abe |
| DRC, the kit's density and extra rules | clean | density on release 1.5's GDS: every window rule passes, global Metal3 33.2% (kit's 35%) and TopMetal2 0% (the chip's layer) fail; extra rules, on release 1.1's GDS only: all 272 run, with markers only inside the kit's two-port SRAM cell (M2.c1, 4), not rerun since, see runs/extra_drc.rst | release-1.5-run, 2a92abe (density); by hand on release 1.1's GDS (extra rules) |
| Static IR drop at virus power | <= 1.6% a rail (2% at 1.25 times) | VDD 1.51% (18.1 mV), VSS 1.42% (17.1 mV) at the five taps a rail, under the four-pass virus; the two-pass virus gave 1.50% and 1.42% on the same layout | release-1.5-record, 046eff8; new1-ir, 8f4632d |
| Power on the virus window | --- | 326.8 mW (macros 145.3 mW, spare cells about 2.3 mW) | release-1.5-record, 046eff8 |
| Equivalence, netlist to RTL | proved | proved by sign-off (equiv: 22,550 registers, 103 outputs; rtl); the project's job: EQUIVALENT against the patched RTL | release-1.5-run, 2a92abe; new1, 8f4632d |
| Scan chains | 16, balanced within one | 16 of 1,409 or 1,410, 22,550 flip-flops, no spare flip-flop in a chain, all shift in the final netlist's simulation | new1, 8f4632d; checks of `make signoff`, 046eff8 |
| Memory BIST, final netlist | passes on all 18 macros | passes | new1, 8f4632d; checks of `make signoff`, 046eff8 |
| Reset state, four-state netlist simulation | no control output unknown | passes on both netlists | new1, 8f4632d; checks of `make signoff`, 046eff8 |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | release-1.5-run, 2a92abe |
| Coverage | 90% lines and branches | 99.6% lines, 98.0% branches | release-1.5-run, 2a92abe |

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

The changes since in `rtl/` are the header's frame-error counters
(93bc88c), made for the specification's change to the parameter packet,
which release 1.2 laid out by ECO and release 1.3 by a new layout. Later
changes are patches in `eco/` on a copy, so that `rtl/` and `tb/` stay
release 1.3's: the revision and error flags of release 1.4
(`eco/rtl.patch`) and the south stream's turn rule of release 1.5
(`eco/output.patch`), with their bench changes.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file, as of release 1.3 |
| `eco/` | Patches on a copy of `rtl/`, `tb/` and the cases, and the file list of the patched design |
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

runs the sign-off command's lock, design and bench checks and its mutants
on the patched copy, lays out the patched RTL (release 1.5) from synthesis
to GDS, and runs the project's checks of the placed and routed layout and
its netlists (floorplan and spare cells, chains, route, equivalence, reset,
netlist BIST, scan shift, clock tree and fill timing). From a clean clone of
046eff8 with an empty HOME it passed all 13 steps in 45 minutes, beside a
release run and two sign-off power runs; alone it takes about 20. Its layout
equalled new1 file for file. The rebuilds of releases 1.1 and 1.2 and the
long bench run `make bench-long` (24 minutes) are left out of CI. `make
signoff` rebuilds release 1.2 for the frozen check, lays out the patched
RTL, writes the views, runs the project's checks, the kit's density deck,
the long bench run and the whole sign-off on `signoff/gme.toml`
(runs/release_1_5.rst, section 5)..
