# -----------------------------------------------------------------------------
# route.tcl
# Detailed route and second antenna round
# -----------------------------------------------------------------------------

source flow/common.tcl

read_db $build/groute.odb
read_kit_timing
read_constraints 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
unset_case_analysis [get_ports $scan_enable_port]

# ---------------------------------------------------------------- Detailed ----
# The guides come from the global route saved with the database.
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $droute_iterations -verbose 1

# A second antenna round where the router's wires still break the rule
set antenna_nets [check_antennas -report_file $build/antenna.rpt]
if {$antenna_nets > 0} {
  remove_fillers
  global_route -start_incremental
  repair_antennas -iterations 5 -ratio_margin $antenna_ratio_margin
  detailed_placement
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $droute_iterations -verbose 1
  set antenna_nets [check_antennas -report_file $build/antenna.rpt]
}
puts "Route: $antenna_nets nets break the antenna rules"

# ---------------------------------------------------------------- Save --------
# The ECO stage repairs this database on extracted parasitics and writes the
# final views.
write_db $build/route.odb

# Placement parasitics
estimate_parasitics -placement
set timing [report_stage_timing route]
set clocks [report_clock_arrivals route]
set violations [detailed_route_num_drvs]
write_metrics route [dict merge $timing $clocks [dict create \
  router_violations $violations antenna_nets $antenna_nets \
  instances [llength [$block getInsts]]]]
