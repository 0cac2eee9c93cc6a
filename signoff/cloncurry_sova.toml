# -----------------------------------------------------------------------------
# cloncurry_sova.toml
# Sign-off configuration of the flat block
# -----------------------------------------------------------------------------

include = "signoff/cloncurry_sova.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ---------------------------------------------------------------- Modes -------
[[mode]]
name = "func"
sdc  = ["constraints/cloncurry_sova_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cloncurry_sova_shift.sdc"]

# ---------------------------------------------------------------- Macros ------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ---------------------------------------------------------------- Scan --------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis; function mode holds scan_en and test_mode low"

# ---------------------------------------------------------------- Ports -------
# Scan ports: half the period in function mode, where they carry nothing, and a
# quarter of it for the tester in shift mode.
[[timing.port]]
name       = ["scan_in*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]

[[timing.port]]
name       = ["scan_out*"]
modes      = ["func"]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = ["scan_in*"]
modes      = ["shift"]
input_pct  = [0.0, 25.0]

[[timing.port]]
name       = ["scan_out*"]
modes      = ["shift"]
output_pct = [0.0, 25.0]

# Functional ports keep their function-mode budgets while shifting.
[[timing.port]]
name       = ["sample_*"]
modes      = ["shift"]
input_ns   = [0.0, 4.64]

[[timing.port]]
name       = ["early_*"]
modes      = ["shift"]
output_ns  = [0.0, 4.64]

[[timing.port]]
name       = ["decoded_*"]
modes      = ["shift"]
output_ns  = [0.0, 3.2]

[[timing.port]]
name       = ["ring_*"]
modes      = ["shift"]
input_ns   = [0.0, 16.0]
output_ns  = [0.0, 16.0]
