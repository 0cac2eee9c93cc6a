# -----------------------------------------------------------------------------
# place.tcl
# Global placement, repair and detailed placement
# -----------------------------------------------------------------------------

source flow/common.tcl
source flow/scan.tcl
source flow/ties.tcl
source flow/fences.tcl

read_db $build/floorplan.odb
read_kit_timing
read_constraints
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------- Fences ------
create_channel_fences
create_select_fence

# ---------------------------------------------------------------- Global ------
# Wirelength-driven: setup is repaired once the cells have places.
label_unit_sides
seed_unit_sides
global_placement -skip_initial_place -density $place_density -pad_left $cell_padding -pad_right $cell_padding
adopt_channel_cells

# ---------------------------------------------------------------- Scan --------
stitch_scan_chains

# ---------------------------------------------------------------- Ports -------
buffer_ports -inputs -outputs

# ---------------------------------------------------------------- Ties --------
# At most eight loads a tie cell, each group placed at its loads' centre
split_tie_nets
global_connect

# ---------------------------------------------------------------- Repair ------
# The function-mode constant on scan_en would hide its fanout of every scan flop
# from repair, so it is lifted here and the net is buffered like any other.
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design
report_stage_timing global

# Setup repair ahead of legalization, on placement parasitics
repair_timing -setup -setup_margin $setup_margin
report_stage_timing repaired

# ---------------------------------------------------------------- Detailed ----
adopt_channel_cells
detailed_placement -max_displacement $legalize_displacement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
set timing [report_stage_timing place]

# ---------------------------------------------------------------- Save --------
write_metrics place [dict merge $timing [dict create \
  instances [llength [$block getInsts]] \
  utilization_pct [format %.2f [expr {100.0 * [rsz::utilization]}]]]]
write_db $build/place.odb
write_def $build/place.def
