# =============================================================================
# gme.toml   Sign-off configuration of the motion estimator
# =============================================================================

include = "signoff/gme.limits.toml"
design  = "eco/design.json"

# The layout run below build/flow and its variant; another is judged with
# -D run=NAME or -D variant=NAME.
[vars]
run     = "lanes_4"
variant = "base"

[files]
synth = "build/flow/$run/synth/gme.v"
def   = "build/flow/$run/results/ihp-sg13g2/gme/$variant/6_final.def"
gds   = "build/flow/$run/results/ihp-sg13g2/gme/$variant/6_final.gds"

# The chip sees the block by its outline and pins, which stay those of
# release 1.2, rebuilt from its commit (make release-1.2). Everything inside
# is a new layout.
[frozen]
start = "build/release_1_2/build/flow/lanes_4/results/ihp-sg13g2/gme/eco/6_final.def"
keep  = ["pins", "pin_order", "outline"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/scan.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The label macro's model can hold a stuck bit for the bist_fault run.
[[macro]]
name  = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x16_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# -----------------------------------------------------------------------------
# Power and test
# -----------------------------------------------------------------------------

# The virus run's fit phase, from 1,000 cycles after the last vector beat to
# the first parameter beat
[power]
workload = "test=virus,cases=cases"
from_ns  = "fit_start_ns"
to_ns    = "fit_end_ns"

# The chip's TopMetal2 straps feed five taps a rail on the long centre line
# (y = 621.81) at 0.1, 0.3, 0.5, 0.7 and 0.9 of the die width. Each point is
# the centre of the nearest TopMetal1 stripe of its net, which lie at
# 28.98 + 75.6 k (VSS) and 66.78 + 75.6 k (VDD) at four lanes.
sources.VDD = [["TopMetal1",  520.38, 621.81], ["TopMetal1", 1503.18, 621.81],
               ["TopMetal1", 2485.98, 621.81], ["TopMetal1", 3468.78, 621.81],
               ["TopMetal1", 4451.58, 621.81]]
sources.VSS = [["TopMetal1",  482.58, 621.81], ["TopMetal1", 1465.38, 621.81],
               ["TopMetal1", 2523.78, 621.81], ["TopMetal1", 3506.58, 621.81],
               ["TopMetal1", 4489.38, 621.81]]

# The RTL declares the scan ports but leaves scan_en and scan_in unloaded and
# ties scan_out low. The layout swaps in scan flip-flops, synchronizer stages
# included, joins every scan enable to scan_en and stitches 16 chains from
# scan_in to scan_out after the first global placement.
[[inserted]]
ports  = ["scan_in*", "scan_out*", "scan_en"]
hold   = { scan_en = 0, scan_mode = 0 }
stage  = "layout"
reason = "scan flip-flops and 16 chains from scan_in to scan_out are added in the layout"

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------

# The sign-off check runs the kit's main rules on every run. It leaves the
# extra rules out, and it leaves them out of a release too, since the block
# has over 10,000 cells; they run on one core for over an hour here. They
# were run once by hand on the closing GDS instead (runs/extra_drc.rst).
# The kit's density deck judges the block as a whole chip, TopMetal2 and
# global densities included, so it runs as the project's own check on the
# filled GDS (make density) and not here.
[decks]
extra_rules = false

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# In scan mode every register shifts on clk, and scan_mode bypasses both
# reset synchronizers, so each reset pin reaches its registers directly. The
# scan constraints time both resets as clk inputs at 40% of the shift period.
[[crossing]]
scheme = "other"
modes  = ["scan"]
from   = ["rst_n", "tp_rst_n"]
reason = "scan mode bypasses the reset synchronizers, and the resets are timed as clk inputs"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tp.request_level", "u_tp.answer_level", "u_tp.core_reset_flag"]
reason = "request and answer levels of the test-port handshake and the core reset flag, each through a two-stage gme_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage_q", "u_core_reset_sync.sync_q"]
reason = "core reset asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["tp_rst_n"]
to     = ["u_tp_reset_sync.stage_q", "u_tp_reset_sync.sync_q"]
reason = "test-port reset asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_tp.transfer_addr", "u_tp.transfer_wdata", "u_tp.transfer_write"]
reason = "request word held from the request until its answer, and the core reads it only once u_request_sync shows the request"

[[crossing]]
scheme = "qualified"
from   = ["u_tp.answer_rdata", "u_tp.answer_err"]
to     = ["u_tp.tp_rdata", "u_tp.tp_err"]
reason = "answer word held while answer_level is high, and the test port loads it only once u_answer_sync shows the level"

[[crossing]]
scheme = "other"
from   = ["u_core_reset_sync.sync_q"]
to     = ["u_tp.core_reset_flag"]
reason = "the core reset sets the flag asynchronously, and the flag is read only through u_core_reset_flag_sync and u_reset_flag_sync"
