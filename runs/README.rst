.. ===========================================================================
.. README.rst   Table of runs
.. ===========================================================================

=============
Runs of gme
=============

Every run that decided something is listed in the following table, newest
last. Slack figures are from the flow's own timing at the slow corner
(setup) and fast corner (hold) in ``func`` mode unless the row says that
the sign-off command measured them ("so"). Overflow is the global router's final
total, DRC the detailed router's count, and area the placed standard-cell
and macro area.

==================  =======  ===========  =========  =======  ========  ========  =====  ==========  ================
Run                 Commit   Stage        WNS (ns)   TNS      Hold      Overflow  DRC    Area (mm2)  Record
==================  =======  ===========  =========  =======  ========  ========  =====  ==========  ================
trial synthesis     f7d8087  synthesis    -0.85 est  ---      ---       ---       ---    3.752       trial_synthesis
l4-route-1          ba11842  GDS          +0.031     0        +0.083    706       0      4.325       l4_route_1
l4-route-1 placed   ba11842  placement    +0.185     0        ---       ---       ---    4.219       l4_route_1
full1 sign-off      ba11842  sign-off     -0.142 so  ---      ---       ---       ---    ---         signoff_full1
scan                d3980fc  GDS          see rec.   ---      ---       ---       0      ---         scan_route
scan3               d3980fc  GDS          +0.12      0        +0.09     1,650     0      4.353       scan_route
scan3 sign-off      d3980fc  slack only   -0.365 so  -0.599   +0.044    ---       ---    ---         scan_route
l4-route-2          b8da801  GDS          -0.287     -0.566   +0.050    ---       ---    4.36        l4_route_3
l4-route-3          d49ae57  GDS          -0.054     -0.054   +0.057    704       0      4.362       l4_route_3
full2 sign-off      d49ae57  sign-off     -0.243 so  -0.51    ---       ---       ---    ---         l4_r4
l4_r4               9f3f8c8  GDS          +0.016     0        +0.078    693       0      4.341       l4_r4
base                c0c3aec  GDS          +0.02      0        ---       693       0      ---         closure_1
rtl1                a85e258  GDS          +0.07      0        ---       1,038     0      ---         closure_1
rtl1 sign-off       a85e258  slack only   -0.697 so  -2.768   +0.052    ---       ---    ---         closure_1
lay2                11440d0  GDS          +0.15      0        ---       595       0      ---         closure_1
lay2 sign-off       11440d0  slack only   -0.351 so  -0.959   +0.055    ---       ---    ---         closure_1
lay3                7682116  GDS          +0.15      0        ---       234       0      ---         closure_2
lay3 sign-off       7682116  slack only   +0.117 so  0        +0.070    ---       ---    ---         closure_2
lay4                7682116  GDS          +0.19      0        ---       114       0      4.406       closure_2
lay4 sign-off       7682116  slack only   +0.157 so  0        +0.076    ---       ---    ---         closure_2
pgrid3              dc7f09c  GDS          +0.18      0        ---       841       0      ---         power_grid
lay5                b14c1b6  GDS          +0.20      0        ---       241       0      4.412       closure_3
lay5-full sign-off  b14c1b6  sign-off     +0.188 so  0        +0.080    ---       0      4.412       closure_3
lay5-release        b14c1b6  release      +0.188 so  0        +0.080    ---       ---    4.412       closure_3
e1                  b14c1b6  global rt.   ---        ---      ---       215       ---    ---         overflow
e2                  b14c1b6  global rt.   ---        ---      ---       482       ---    ---         overflow
e3                  b14c1b6  global rt.   ---        ---      ---       270       ---    ---         overflow
e4                  4b30fd4  GDS, IR      ---        ---      ---       980       0      ---         overflow, power
e5                  3d56b6c  GDS          +0.191 so  ---      +0.079    100       0      ---         overflow
release-1.0         9c6bddf  release      +0.188 so  0        +0.080    241       0      4.412       release_1_0
fill1 sign-off      ac20e3b  sign-off     +0.188 so  0        +0.080    241       0      4.412       metal_fill
release-1.1         52f2fac  release      +0.188 so  0        +0.080    241       0      4.412       release_1_1
eco-1               uncomm.  ECO, equiv   ---        ---      ---       ---       0      ---         eco_header
eco                 e4d5d05  ECO to GDS   +0.250     ---      +0.301    ---       0      4.412       eco_header
eco-record          e4d5d05  sign-off     +0.188 so  0        +0.080    ---       0      4.412       eco_header
eco-function        4e3a18e  function     ---        ---      ---       ---       ---    ---         eco_header
release-1.2         a66cbb4  release      +0.188 so  0        +0.080    ---       0      4.412       release_1_2
r13-base            3c27e28  tree         ---        ---      ---       ---       ---    ---         spare_layout
spare-1             460eb56  tree         ---        ---      ---       ---       ---    ---         spare_layout
spare-2             dd4fe35  GDS          +0.16      0        ---       111       0      4.320       spare_layout
spare-3             a06c76e  GDS          +0.23      0        ---       16        0      4.308       spare_layout
spare-record        a06c76e  sign-off     +0.217 so  0        +0.062    16        0      4.308       spare_layout
release-1.3         e02f8ec  release      +0.217 so  0        +0.062    16        0      4.308       release_1_3
eco14-1             ---      ECO GDS      -1.236     ---      +0.101    ---       0      4.308       eco_release_1_4
eco14-2             ---      ECO GDS      -1.024     ---      +0.101    ---       2      4.308       eco_release_1_4
eco14-3             ---      ECO GDS      -0.858     ---      +0.101    ---       0      4.308       eco_release_1_4
eco14-4             ---      ECO GDS      -2.326     ---      +0.101    ---       0      4.308       eco_release_1_4
eco14-5             ---      ECO GDS      -0.360     ---      +0.101    ---       0      4.308       eco_release_1_4
eco14-6             ---      ECO GDS      -0.966     ---      +0.101    ---       0      4.308       eco_release_1_4
eco14-7             ---      ECO GDS      -2.767     ---      +0.101    ---       0      4.308       eco_release_1_4
eco14-8             ---      ECO GDS      -0.051     ---      +0.101    ---       0      4.308       eco_release_1_4
eco14-9             ---      ECO GDS      -1.273     ---      +0.101    ---       0      4.308       eco_release_1_4
eco14-10            13b4572  ECO GDS      +0.216     0        +0.101    ---       0      4.308       eco_release_1_4
eco14-10 so         13b4572  slack only   -0.130 so  ---      +0.062    ---       ---    ---         eco_release_1_4
eco14-11            ---      slack only   -0.189 so  ---      +0.062    ---       0      4.308       eco_release_1_4
eco14-12            ---      slack only   -0.241 so  ---      +0.062    ---       0      4.308       eco_release_1_4
eco14-13            2b675bf  slack only   -0.045 so  ---      +0.062    ---       0      4.308       eco_release_1_4
eco14-14            b5c3a78  slack only   +0.116 so  0        +0.062    ---       0      4.308       eco_release_1_4
eco14-15            ---      slack only   +0.112 so  0        +0.062    ---       0      4.308       eco_release_1_4
eco14-16            0f3f082  slack only   +0.216 so  0        +0.062    ---       0      4.308       eco_release_1_4
release-1.4-run     8b9eaf5  release      +0.216 so  0        +0.062    ---       0      4.308       eco_release_1_4
eco14-17            ---      ECO GDS      ---        ---      ---       ---       0      4.308       eco_release_1_4
release-1.4-equiv   cd1f91f  equiv, rtl   ---        ---      ---       ---       ---    ---         eco_release_1_4
reads-behind-1.4    7c6a418  bench        ---        ---      ---       ---       ---    ---         release_1_5
reads-behind-fix    7c6a418  bench        ---        ---      ---       ---       ---    ---         release_1_5
new1                8f4632d  GDS          +0.16      0        ---       38        0      4.318       release_1_5
new1-quick          8f4632d  slack only   +0.153 so  0        +0.090    ---       ---    ---         release_1_5
new1-ir             8f4632d  power, IR    ---        ---      ---       ---       ---    ---         release_1_5
new1-ir-v2          8f4632d  power, IR    ---        ---      ---       ---       ---    ---         release_1_5
new2                8f4632d  GDS          +0.21      0        ---       128       0      ---         release_1_5
new2-quick          8f4632d  slack only   +0.177 so  0        +0.071    ---       ---    ---         release_1_5
new2-ir             8f4632d  power, IR    ---        ---      ---       ---       ---    ---         release_1_5
release-1.5-record  046eff8  sign-off     +0.153 so  0        +0.090    38        0      4.318       release_1_5
release-1.5-run     2a92abe  release      +0.153 so  0        +0.090    38        0      4.318       release_1_5
==================  =======  ===========  =========  =======  ========  ========  =====  ==========  ================

In the eco row, the slacks are those of the ECO's new paths (make
fill-timing without the fill), and the overflow column does not apply,
since the stage routes only its own nets incrementally. eco-1 was the first
decode, whose netlist the equivalence check left INCONCLUSIVE.

The eco14 rows are the attempts at release 1.4's metal-only ECO on release
1.3's rebuilt database, with slacks from the project's route check at the
slow and fast corners, or from sign-off's slack check ("so", run with
``--only slack,electrical,frozen``). Attempts 1 to 9 and 11 to 12 ran on
working versions of the ECO scripts between commits af3e0dc and the commit
of eco14-13, and eco14-15 on the working version between b5c3a78 and
0f3f082. Their changes are recorded in runs/eco_release_1_4.rst. The
route-check figures of eco14-1 to eco14-10 came from the check before it
was mended to extract and scale as sign-off does, and read 0.2 to 0.4 ns
high on the ECO's paths. release-1.4-run is the whole sign-off of attempt
16's layout from a clean checkout, which failed equiv, rtl and record;
eco14-17 was dropped before it was judged, because it touched a net with
wires on Metal5, and release-1.4-equiv ran sign-off's RTL-side checks on
attempt 16's layout after the patch's fix. The area does not change, since no cell is
added or moved.

r13-base and spare-1 stopped at the clock check after the tree, on an
insertion delay of 3.072 and 3.037 ns at the slow corner. spare-record ran
eleven of sign-off's checks with ``--record`` on spare-3's layout.

reads-behind-1.4 ran sign-off's bench on release 1.4's RTL, the patched
copy without ``eco/output.patch``, and failed the new run
``test=reads_behind``; reads-behind-fix ran it with the patch. new1 is the
layout of release 1.5. new1-ir ran sign-off's power and IR checks on it
with the two-pass virus and new1-ir-v2 with the four-pass virus. new2 is a
trial of the rail stacks with four cuts a layer, a working version of
8f4632d that was not committed, which is not part of the release.
release-1.5-record ran twelve of sign-off's checks with ``--record`` on
the layout of a clean checkout of 046eff8, which equals new1.
