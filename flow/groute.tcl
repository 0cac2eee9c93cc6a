# -----------------------------------------------------------------------------
# groute.tcl
# Global route, repair, antennas and fill
# -----------------------------------------------------------------------------

source flow/common.tcl
source flow/fences.tcl

read_db $build/cts.odb
read_kit_timing
read_constraints 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
restore_channel_fences

set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
unset_case_analysis [get_ports $scan_enable_port]

# ---------------------------------------------------------------- Global ------
global_route -congestion_report_file $build/groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing groute

# Setup reads worse on global-route parasitics; what is left is repaired here.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
adopt_channel_cells
detailed_placement -max_displacement $legalize_displacement
global_route -end_incremental -congestion_report_file $build/groute_repaired.congestion.rpt
estimate_parasitics -global_routing
report_stage_timing groute_repaired

# ---------------------------------------------------------------- Antennas ----
# The channels are full and the last cells to come are diodes beside their
# pins and fill. The fences go, because antenna repair legalises its diodes
# itself and cannot place one in a fence.
remove_channel_fences
repair_antennas -iterations 5 -ratio_margin $antenna_ratio_margin
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- Fill --------
# Plain fill only: decap cells break the kit's Metal1 spacing rule.
filler_placement $fill_cells
global_connect
write_db $build/groute.odb
