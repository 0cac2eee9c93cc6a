# -----------------------------------------------------------------------------
# cloncurry_sova_func.sdc
# Functional mode constraints
# -----------------------------------------------------------------------------

# ---------------------------------------------------------------- Grade -------
# A speed grade gives its own core period and sample and early-decision
# budgets (65% of the period); without one the 140 MHz figures apply.
if {![info exists ::core_period_ns]} { set ::core_period_ns 7.14 }
if {![info exists ::port_budget_ns]} { set ::port_budget_ns 4.64 }

# ---------------------------------------------------------------- Clocks ------
create_clock -name core_clk -period $::core_period_ns [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.2  [get_clocks core_clk]
set_clock_uncertainty -setup 0.8  [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk ring_clk}]

# ---------------------------------------------------------------- Mode --------
# Scan enable held low: every flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]
# Test mode held low: the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------- Electrical --
# A timing model written for the chip leaves the drive to the chip's own cells.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# ---------------------------------------------------------------- Derating ----
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]

# ---------------------------------------------------------------- core_clk ----
# Samples
set sample_ports [get_ports {sample_0[*] sample_1[*] sample_sync}]
set_input_delay {*}$core_reference -max $::port_budget_ns $sample_ports
set_input_delay {*}$core_reference -min 0.0  $sample_ports

# Early decisions
set early_ports [get_ports {early_bits[*] early_valid}]
set_output_delay {*}$core_reference -max $::port_budget_ns $early_ports
set_output_delay {*}$core_reference -min 0.0  $early_ports

# Decoded output
set decoded_ports [get_ports {decoded_*}]
set_output_delay {*}$core_reference -max 3.2 $decoded_ports
set_output_delay {*}$core_reference -min 0.0 $decoded_ports

# Metric loop
set metric_registers [get_cells -hierarchical {u_add_compare_select*path_metric*}]
if {[llength $metric_registers] == 0} {
  error "no path metric register under u_add_compare_select"
}
# Reported apart: the add-compare-select metrics back to themselves.
group_path -name acs_loop -from $metric_registers -to $metric_registers

# ---------------------------------------------------------------- ring_clk ----
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_reference -max 16.0 $ring_inputs
set_input_delay {*}$ring_reference -min 0.0  $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_reference -max 16.0 $ring_outputs
set_output_delay {*}$ring_reference -min 0.0  $ring_outputs

# ---------------------------------------------------------------- Scan ports --
# Scan data carries nothing in this mode; half a period keeps the chain ends
# timed. Chains 0 to 6 run on core_clk, chain 7 on ring_clk.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_reference -max [expr {$::core_period_ns / 2.0}] $core_scan_inputs
set_input_delay  {*}$core_reference -min 0.0  $core_scan_inputs
set_output_delay {*}$core_reference -max [expr {$::core_period_ns / 2.0}] $core_scan_outputs
set_output_delay {*}$core_reference -min 0.0  $core_scan_outputs
set_input_delay  {*}$ring_reference -max 20.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_reference -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$ring_reference -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_reference -min 0.0  [get_ports {scan_out[7]}]

# ---------------------------------------------------------------- Crossings ---
# The clocks are asynchronous. Ring to core transfers go through synchronizers
# and held data, so each path is bounded by one core period, not cut.
set_max_delay $::core_period_ns -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core to ring transfers (status and held counters) are bounded the same way.
set_max_delay $::core_period_ns -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ---------------------------------------------------------------- Resets ------
# Asynchronous resets enter reset synchronizers: their delay is bounded by one
# core period instead of a clocked budget.
set_max_delay $::core_period_ns -from [get_ports {core_rst_n ring_rst_n}]
# Assertion is asynchronous, so no hold check applies.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
