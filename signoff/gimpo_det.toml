# -----------------------------------------------------------------------------
# gimpo_det.toml
# Sign-off configuration of the detector bank
# -----------------------------------------------------------------------------
include  = "signoff/gimpo_det.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/gimpo_det.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/gimpo_det_shift.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after placement"
