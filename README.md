# Ischitella-GME

Ischitella-GME is the global and parallax-layer motion estimator of a 1080p
frame-rate converter. It takes the block matcher's 8,160 vectors of a frame on
its north stream, fits up to four affine motion layers to them in eight
fit-relabel passes, and sends the layer parameters and a label for every
16 x 16 block to the interpolator on its south stream. It is one flat block,
`gme`, in IHP SG13G2 at 130 MHz, with 18 SRAM macros.

![Placed layout lay5, b14c1b6](runs/gme_placed.png)

## Targets and results

Figures name the run (listed in `runs/README.rst`) and the commit that gave
them. Release 1.2 is commit a66cbb4. It adds the frame-error counters to the
header of every parameter packet, as a functional ECO on the routed and
filled database of release 1.1 (`eco/header_counters.tcl`,
`runs/eco_header.rst`, `doc/release.rst`). The whole sign-off run on the ECO
variant, eco-record, passed every layout and logic check, `frozen` against
release 1.1 and both equivalence checks against the changed RTL among them,
and eco-function passed bench, coverage, mutants and gatesim with the new
header checks. A clean clone of a66cbb4 ran `make signoff
SIGNOFF_FLAGS="--release -j 12"`, which rebuilt release 1.1, ran the ECO
and the project's checks and gave SIGNOFF PASS in the release run
release-1.2, 31 checks passed (`runs/release_1_2.rst`). The design is signed
off.

Release 1.1 is commit 52f2fac, signed off in the release run release-1.1
(`runs/release_1_1.rst`). `make release-1.1` rebuilds it from that commit
and checks its netlist and DEF against `eco/release_1_1.md5`; `make signoff`
in a clean checkout of 52f2fac repeats its release run. Its routing is that
of layout lay5 and release 1.0 (9c6bddf), with metal fill added on Metal2
to TopMetal1 (`runs/metal_fill.rst`). Project targets outside the sign-off
command stay open, each with a row in `signoff/pending`: global routing ends
with overflow before detailed routing (`runs/overflow.rst`), the slow-corner
skew follows that overflow, the kit's global Metal3 density is short of 35%
and TopMetal2, which belongs to the chip, has none, and the kit's extra
rules, which sign-off leaves out of this block, leave four markers inside the
kit's two-port SRAM cell (`runs/extra_drc.rst`).

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock, setup at the slow corner | 7.692 ns, slack >= 0 in every mode | +0.188 ns by sign-off in func and bist, +4.82 ns in scan; +0.176 ns in func with the fill tied to VSS (project's bound); the ECO's new paths +0.250 ns, +0.240 ns with the fill on VSS | eco-record, e4d5d05 |
| Hold, both corners | slack >= 0 in every mode | +0.080 ns by sign-off at the fast corner, every mode; +0.076 ns in func with the fill tied to VSS; the ECO's new paths +0.301 ns, no hold buffer | eco-record, e4d5d05 |
| Frame latency, eight passes | <= 20,000 cycles | 18,590 cycles | eco-function, 4e3a18e |
| ECO on release 1.1 | placement, pins, pin order, outline and clock tree kept | 43 cells added, 0 removed, resized or moved, 514 nets rerouted (sign-off's frozen check) | eco-record, e4d5d05 |
| Size | about 105,000 cells (planned) | 120,396 cells at `LANES` = 4 | trial synthesis, f7d8087 |
| Outline | 4:1 at 62% starting utilization | die 4974.24 x 1243.62 um, core at 62.2% at freeze, routed 72.9% | release-1.1, 52f2fac |
| Clock skew, registers and macro pins | <= 0.6 ns every corner | 0.448 / 0.276 / 0.172 ns slow / typical / fast after routing | eco build, e4d5d05 |
| Clock insertion delay | <= 3.0 ns every corner | 2.548 / 1.651 / 1.132 ns after routing | eco build, e4d5d05 |
| Global-route overflow before detailed routing | none | 241 (Metal5 207), a miss, see runs/overflow.rst | release-1.1 build, 52f2fac |
| Router DRC | none | 0 (release 1.1 and the ECO's incremental route) | eco build, e4d5d05 |
| DRC (main rules) and LVS of the GDS | clean | DRC 0 markers over the kit's 590 main rules on the filled GDS, LVS clean | eco-record, e4d5d05 |
| DRC, the kit's density and extra rules | clean | density on the ECO's GDS: every window rule passes, global Metal3 33.3% (kit's 35%) and TopMetal2 0% (the chip's layer) fail, see runs/metal_fill.rst; extra rules, on release 1.1's GDS only: all 272 run, with markers only inside the kit's two-port SRAM cell (M2.c1, 4), and the 18 fill rules clean on the filled GDS, see runs/extra_drc.rst | eco build, e4d5d05 (density); by hand on release 1.1's GDS (extra rules), not rerun on the ECO |
| Static IR drop at virus power | <= 1.6% a rail (2% at 1.25 times) | VDD 1.48% (17.7 mV), VSS 1.37% (16.4 mV) at the five taps a rail | eco-record, e4d5d05 |
| Power on the virus window | --- | 316.4 mW (macros 145.3 mW) | eco-record, e4d5d05 |
| Equivalence, netlist to RTL | proved | proved by sign-off (equiv against the changed RTL's synthesis, rtl against the changed RTL) and by the project's job | eco-record, e4d5d05 |
| Scan chains | 16, balanced within one | 16 of 1,409 or 1,410, unchanged from release 1.1, all shift in the final netlist's simulation | eco build, e4d5d05 |
| Memory BIST, final netlist | passes on all 18 macros | passes | eco build, e4d5d05 |
| Reset state, four-state netlist simulation | no control output unknown | passes on both netlists | eco build, e4d5d05 |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | eco-function, 4e3a18e |
| Coverage | 90% lines and branches | 99.6% lines, 98.0% branches | eco-function, 4e3a18e |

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
(93bc88c), made for the specification's change to the parameter packet and
laid out by ECO, not by a new layout.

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
| `eco/` | The ECO stage on release 1.1 and the release's checksums |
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
rebuilds release 1.1 from its commit and matches its checksums, runs the ECO
stage, the sign-off command's frozen check on the result, and the project's
checks of the routed layout and its netlists (chains, route, equivalence,
reset, netlist BIST, scan shift, clock tree and fill timing). From a clean
clone of d697827 with an empty HOME it passed all 13 steps in 38 minutes,
beside the release run release-1.2, and its ECO layout was the same, file
for file, as release 1.2's. The long bench run `make bench-long` (24
minutes) is left out of CI and runs in `make signoff`. `make signoff`
rebuilds every result from a clean checkout, including the views, and runs
the project's checks, the kit's density deck, the long bench run and the
whole sign-off. It ran from a clean checkout of a66cbb4 as one command, in
about 85 minutes, and gave the release run release-1.2.
