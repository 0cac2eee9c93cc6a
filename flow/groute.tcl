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
# The design repair legalizes each wire buffer at once, and the legalizer
# takes no new cell into a fence, whatever its type: a buffer at a Steiner
# point over the compact column then finds no free row within reach (run
# 45's first builds, with the channel fences made inclusive as well). In the
# compact floorplan the fences go before the first repair, so that such a
# buffer lands in the channel under its route; the foot and the bank select
# area are still cleared after each repair.
if {$floorplan_arrangement eq "compact"} {
  remove_channel_fences
}

set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
unset_case_analysis [get_ports $scan_enable_port]

# ---------------------------------------------------------------- Limits ------
proc report_limits {stage} {
  set nets [nets_within_margins $::groute_slew_margin $::groute_cap_margin]
  puts [format "%-8s slew pins %d, capacitance pins %d over the limits; %d nets inside the margins" \
          $stage [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [llength $nets]]
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $::build/$stage.limits.rpt
  return $nets
}

# In the compact floorplan a net driven by an SRAM's pin keeps no buffer at
# its driver. Its loads stand in the SRAM's own fence, and the legalizer
# that each insertion runs does not take a new cell into a fence, so the
# buffer found no free site within reach (runs 40 to 43). The design
# repair buffers such a net along its route instead.
proc buffer_at_fenced_drivers {nets} {
  set kept {}
  foreach name $nets {
    set driver [[sta::sta_to_db_net [get_nets $name]] getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} {
      puts "Groute: $name left to the design repair, driven by [[$driver getInst] getName]"
      continue
    }
    lappend kept $name
  }
  buffer_at_drivers Groute $kept
}

# Driver buffers and repair again, until no net is left inside the margins
proc buffer_detours {stage nets} {
  for {set pass 1} {$pass <= $::detour_passes && [llength $nets]} {incr pass} {
    global_route -start_incremental
    if {$::floorplan_arrangement eq "compact"} {
      buffer_at_fenced_drivers $nets
    } else {
      buffer_at_drivers Groute $nets
    }
    repair_design -max_wire_length $::max_wire_length -slew_margin $::groute_slew_margin \
      -cap_margin $::groute_cap_margin
    adopt_channel_cells
    detailed_placement -max_displacement $::legalize_displacement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set nets [report_limits ${stage}_detours$pass]
  }
  return $nets
}

# ---------------------------------------------------------------- Global ------
global_route -congestion_report_file $build/groute.congestion.rpt -verbose
estimate_parasitics -global_routing
puts "Groute: timing, slew and capacitance on global-route parasitics"
report_stage_timing groute
report_limits groute

# The global routes see the detours around the bank column and the reorder
# pair, so slew and capacitance are repaired on them, with margins that
# detailed routing and the ECO do not use up. Timing follows on the legal
# nets.
global_route -start_incremental
repair_design -max_wire_length $max_wire_length -slew_margin $groute_slew_margin -cap_margin $groute_cap_margin
adopt_channel_cells
detailed_placement -max_displacement $legalize_displacement
global_route -end_incremental
estimate_parasitics -global_routing
buffer_detours groute_design [report_limits groute_design]

# A family's margin stands as setup uncertainty on its capture clock pins,
# which replaces the clock's own, for this repair only.
set margin_pins {}
if {[llength $family_setup_margins]} {
  set channel [open constraints/cloncurry_sova_$mode.sdc]
  set sdc_text [read $channel]
  close $channel
  if {![regexp {set_clock_uncertainty -setup ([0-9.]+) +\[get_clocks core_clk\]} $sdc_text -> setup_uncertainty]} {
    error "family margin: no core_clk setup uncertainty in constraints/cloncurry_sova_$mode.sdc"
  }
}
foreach {pattern margin} $family_setup_margins {
  set pins [get_pins -hierarchical $pattern/CLK]
  if {[llength $pins] == 0} { error "family margin: $pattern matches no flip-flop" }
  set_clock_uncertainty -setup [expr {$setup_uncertainty + $margin}] $pins
  lappend margin_pins {*}$pins
  puts [format "Groute: %d capture pins of %s take %.2f ns of setup margin" [llength $pins] $pattern $margin]
}

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
if {[llength $margin_pins]} { unset_clock_uncertainty -setup $margin_pins }
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
adopt_channel_cells
detailed_placement -max_displacement $legalize_displacement
global_route -end_incremental -congestion_report_file $build/groute_repaired.congestion.rpt
estimate_parasitics -global_routing
report_stage_timing groute_repaired
set detoured [buffer_detours groute_repaired [report_limits groute_repaired]]
if {[llength $detoured]} {
  puts "Groute: [llength $detoured] nets still inside the margins: $detoured"
}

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
