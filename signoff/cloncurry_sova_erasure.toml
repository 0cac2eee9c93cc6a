# -----------------------------------------------------------------------------
# cloncurry_sova_erasure.toml
# Sign-off configuration of the release 1.1 ECO
# -----------------------------------------------------------------------------

include = ["signoff/cloncurry_sova.limits.toml", "signoff/cloncurry_sova_erasure_power.toml"]
design  = "build/eco/src/design.json"

[files]
synth = "build/eco/synth.v"
odb   = "build/eco/final.odb"
gds   = "build/eco/final.gds"

# ---------------------------------------------------------------- Frozen ------
[frozen]
start  = "build/flow/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The new flops are sinks that the clock tree of release 1.0 did not have.
# Ring clock: the third write data bit, CONTROL[2] and its transfer word, on
# the leaves of their own clock gates.
# Core clock: the shadow and applied setting on the shadow and configuration
# gates, the output copy with its count and the block's setting in the
# postprocessor on the nearest ungated leaves with a free load.
except = [
  "u_register_ring.frame_write_data[2]$_DFF_PN0_",
  "u_register_ring.control_erase_failed$_DFF_PN0_",
  "u_register_ring.transfer_erase_failed$_DFF_PN0_",
  "u_register_ring.shadow_erase_failed$_DFF_P_",
  "u_register_ring.applied_erase_failed$_DFF_PN0_",
  "u_register_ring.erase_delay[0]$_DFFE_PN0P_",
  "u_register_ring.erase_delay[1]$_DFFE_PN0P_",
  "u_register_ring.erase_delay[2]$_DFFE_PN0P_",
  "u_register_ring.erase_delay[3]$_DFFE_PN0P_",
  "u_register_ring.erase_delay[4]$_DFFE_PN0P_",
  "u_register_ring.erase_delay[5]$_DFFE_PN0P_",
  "u_register_ring.erase_delay[6]$_DFFE_PN0P_",
  "u_register_ring.erase_failed$_DFFE_PN0P_",
  "u_parity_postprocessor.block_erase$_DFF_PN0_",
]
reason = "release 1.1 adds the ERASE_FAILED flops and their logic to release 1.0's routed database; the 14 flops are new clock sinks"

# ---------------------------------------------------------------- Goals -------
# Bounds on the change, set from the ECO plan before its first run
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_added"
max    = 100

[[goal]]
figure = "nets_rerouted"
max    = 300

# The new flip-flops join existing leaves: the tree keeps release 1.0's
# balance (0.273 ns of skew and 1.965 ns of insertion at slow)
[[goal]]
figure = "clock_skew_ns"
max    = 0.30

[[goal]]
figure = "clock_latency_ns"
max    = 2.0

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
from   = ["u_register_ring.config_request", "u_register_ring.config_acknowledge",
          "u_register_ring.capture_request", "u_register_ring.capture_acknowledge"]
reason = "toggle handshakes of the configuration transfer and the counter capture (u_config_request_sync, u_config_acknowledge_sync, u_capture_request_sync, u_capture_acknowledge_sync)"

# Held data, read only once the synchronized handshake says it is stable.
[[crossing]]
scheme = "qualified"
from   = ["u_register_ring.transfer_max_flips", "u_register_ring.transfer_erase_failed"]
to     = ["u_register_ring.shadow_max_flips", "u_register_ring.shadow_erase_failed"]
reason = "the ring holds transfer_max_flips from the request toggle until the acknowledge; the core shadow register's clock gate opens only on the edge that u_config_request_sync reports"

[[crossing]]
scheme = "qualified"
from   = ["u_register_ring.hold_count"]
to     = ["u_register_ring.ring_out_data"]
reason = "hold registers change only on a capture request and have no reset; the ring reads them after u_capture_acknowledge_sync reports the capture and while u_core_ready_sync shows the core out of reset"

# ---------------------------------------------------------------- Views -------
# Release 1.1's abstract and slow and fast timing models, apart from 1.0's
[[rebuilt]]
committed = "views/1.1/cloncurry_sova.lef"
built     = "build/eco/views/cloncurry_sova.lef"

[[rebuilt]]
committed = "views/1.1/cloncurry_sova_*_slow.lib"
built     = "build/eco/views/cloncurry_sova_*_slow.lib"

[[rebuilt]]
committed = "views/1.1/cloncurry_sova_*_fast.lib"
built     = "build/eco/views/cloncurry_sova_*_fast.lib"
