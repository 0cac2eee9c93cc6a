# -----------------------------------------------------------------------------
# cloncurry_sova_compact.toml
# Sign-off configuration of release 2.1 in the compact outline
# -----------------------------------------------------------------------------

# The chip feeds the compact outline's straps from its own TopMetal2 pattern.
include = ["signoff/cloncurry_sova_compact.limits.toml", "signoff/cloncurry_sova_compact_power.toml"]
design  = "build/compact/src/design.json"

[files]
synth = "build/compact/synth.v"
odb   = "build/compact/final.odb"
gds   = "build/compact/final.gds"

# ---------------------------------------------------------------- Modes -------
# Both modes read the grade's period and sample and early-decision budgets.
[[mode]]
name = "func"
sdc  = ["constraints/cloncurry_sova_func.sdc"]
vars = { core_period_ns = "6.66", port_budget_ns = "4.33" }

[[mode]]
name = "shift"
sdc  = ["constraints/cloncurry_sova_shift.sdc"]
vars = { core_period_ns = "6.66", port_budget_ns = "4.33" }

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
input_ns   = [0.0, 4.33]

[[timing.port]]
name       = ["early_*"]
modes      = ["shift"]
output_ns  = [0.0, 4.33]

[[timing.port]]
name       = ["decoded_*"]
modes      = ["shift"]
output_ns  = [0.0, 3.2]

[[timing.port]]
name       = ["ring_*"]
modes      = ["shift"]
input_ns   = [0.0, 16.0]
output_ns  = [0.0, 16.0]

# ---------------------------------------------------------------- Crossings ---
# Resets assert asynchronously and release through two-stage synchronizers in
# each domain that reads them, including the other domain's copy.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.first_stage", "u_core_reset.second_stage",
          "u_register_ring.u_core_reset_to_ring.first_stage", "u_register_ring.u_core_reset_to_ring.second_stage"]
modes  = ["func"]
reason = "core reset released by u_core_reset in core_clk and by u_core_reset_to_ring in ring_clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.first_stage", "u_ring_reset.second_stage",
          "u_register_ring.u_ring_reset_to_core.first_stage", "u_register_ring.u_ring_reset_to_core.second_stage"]
modes  = ["func"]
reason = "ring reset released by u_ring_reset in ring_clk and by u_ring_reset_to_core in core_clk"

# In shift mode test_mode bypasses every reset synchronizer, so the reset pins
# reach the flip-flops directly; the tester holds them through shifting.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers while shifting; the resets are static during shift"

# Handshake toggles, each into a two-stage synchronizer of the reading domain.
# u_core_ready_sync and u_ring_ready_sync need no entry: they sample the reset
# synchronizers of their own domain, whose asynchronous side the reset entries
# cover.
[[crossing]]
scheme = "synchroniser"
from   = ["u_register_ring.config_request_core", "u_register_ring.config_acknowledge",
          "u_register_ring.capture_request", "u_register_ring.capture_acknowledge"]
reason = "toggle handshakes of the configuration transfer and the counter capture (u_config_request_sync, u_config_acknowledge_sync, u_capture_request_sync, u_capture_acknowledge_sync)"

# Held data, read only once the synchronized handshake says it is stable.
[[crossing]]
scheme = "qualified"
from   = ["u_register_ring.transfer_max_flips", "u_register_ring.transfer_erase_failed"]
to     = ["u_register_ring.shadow_max_flips", "u_register_ring.shadow_erase_failed"]
reason = "the ring holds transfer_max_flips from the request toggle until the acknowledge; the core shadow register's clock gate opens only on the edge after u_config_request_sync reports the toggle (config_capture)"

[[crossing]]
scheme = "qualified"
from   = ["u_register_ring.hold_count"]
to     = ["u_register_ring.ring_out_data"]
reason = "hold registers change only on a capture request and have no reset; the ring reads them after u_capture_acknowledge_sync reports the capture and while u_core_ready_sync shows the core out of reset"

# ---------------------------------------------------------------- Views -------
# Release 3.0's abstract and slow and fast timing models, in a folder of their
# own. Until they are committed there, this check fails in a full run.
[[rebuilt]]
committed = "views/3.0/cloncurry_sova.lef"
built     = "build/compact/views/cloncurry_sova.lef"

[[rebuilt]]
committed = "views/3.0/cloncurry_sova_*_slow.lib"
built     = "build/compact/views/cloncurry_sova_*_slow.lib"

[[rebuilt]]
committed = "views/3.0/cloncurry_sova_*_fast.lib"
built     = "build/compact/views/cloncurry_sova_*_fast.lib"
