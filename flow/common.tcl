# -----------------------------------------------------------------------------
# common.tcl
# Shared setup for the OpenROAD stages
# -----------------------------------------------------------------------------

source flow/settings.tcl
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set mode  [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set_thread_count $threads

# ---------------------------------------------------------------- Kit views ---
proc read_kit_views {} {
  global tech_lef cell_lef kit_root macro_masters
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef $kit_root/sg13g2_sram/lef/$master.lef
  }
}

# Setup is judged at the slow corner, hold at the fast one.
proc read_kit_timing {} {
  global cell_lib_slow cell_lib_fast kit_root macro_masters macro_lib_slow macro_lib_fast
  define_corners slow fast
  read_liberty -corner slow $cell_lib_slow
  read_liberty -corner fast $cell_lib_fast
  foreach master $macro_masters {
    read_liberty -corner slow $kit_root/sg13g2_sram/lib/${master}_${macro_lib_slow}.lib
    read_liberty -corner fast $kit_root/sg13g2_sram/lib/${master}_${macro_lib_fast}.lib
  }
}

proc read_constraints {} {
  global mode
  set ::clock_tree_built 0
  read_sdc constraints/cloncurry_sova_$mode.sdc
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# ---------------------------------------------------------------- Queries -----
# The SRAM that carries a wrapper instance name such as bank0_low.
proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp "(^|\[./\])${name}(\[./\]macro)?\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $name: [llength $found] instances match"
  }
  return [lindex $found 0]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ---------------------------------------------------------------- Reports -----
proc group_worst_slack {group} {
  set paths [find_timing_paths -path_group $group -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    error "path group $group has no path"
  }
  return [get_property [lindex $paths 0] slack]
}

# Timing summary of a stage, written beside its database.
proc report_stage_timing {stage} {
  global build
  set report $build/$stage.timing.rpt
  set worst      [sta::worst_slack -max]
  set total      [sta::total_negative_slack -max]
  set hold_worst [sta::worst_slack -min]
  set acs        [group_worst_slack acs_loop]
  set summary [format "%-8s setup WNS %.3f ns  TNS %.2f ns  acs_loop %.3f ns  hold WNS %.3f ns" \
                 $stage $worst $total $acs $hold_worst]
  puts $summary
  set channel [open $report w]
  puts $channel $summary
  close $channel
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay max -path_group acs_loop -group_path_count 3 -digits 3 >> $report
  report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
  report_tns >> $report
  report_worst_slack -max >> $report
  return [dict create setup_wns_ns $worst setup_tns_ns $total \
            acs_loop_slack_ns $acs hold_wns_ns $hold_worst]
}

proc write_metrics {stage metrics} {
  global build
  set channel [open $build/$stage.metrics.json w]
  set fields {}
  dict for {key value} $metrics { lappend fields "  \"$key\": $value" }
  puts $channel "\{\n[join $fields ",\n"]\n\}"
  close $channel
}
