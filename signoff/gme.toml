# =============================================================================
# gme.toml   Sign-off configuration of the motion estimator
# =============================================================================

include = "signoff/gme.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/lanes_4/synth/gme.v"
def   = "build/flow/lanes_4/results/ihp-sg13g2/gme/base/6_final.def"
gds   = "build/flow/lanes_4/results/ihp-sg13g2/gme/base/6_final.gds"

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
workload = "test=virus"
from_ns  = "fit_start_ns"
to_ns    = "fit_end_ns"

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

# The kit's extra rules run on one core and take over an hour on this die;
# the main rules run on every run, the extra ones at a release.
[decks]
extra_rules = false
