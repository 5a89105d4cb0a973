# =============================================================================
# gme.toml   Sign-off configuration of the motion estimator
# =============================================================================

include = "signoff/gme.limits.toml"
design  = "design.json"

[files]
synth = "build/gme/synth.v"
def   = "build/gme/final.def"
gds   = "build/gme/final.gds"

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

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0, scan_mode = 0 }
stage  = "layout"
reason = "scan chains are stitched in placement order after the first global placement"
