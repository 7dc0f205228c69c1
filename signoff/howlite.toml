# ============================================================================
# howlite.toml  Sign-off configuration of the howlite block
# ============================================================================

include = "signoff/howlite.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
odb   = "build/flow/results/6_final.odb"
gds   = "build/flow/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# SRAM macro of the kit
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan inserted by the flow
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
