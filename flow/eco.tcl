# -----------------------------------------------------------------------------
# eco.tcl
# Repair on extracted parasitics after detailed routing
# -----------------------------------------------------------------------------

source flow/common.tcl
source flow/clock_tree.tcl

# ---------------------------------------------------------------- Settings ----
set eco_rounds       5
set eco_setup_margin 0.05
set eco_hold_margin  0.05
set eco_slew_margin  10
set eco_cap_margin   10
# Antenna repair after the ECO's reroute: rounds of repair and detailed
# route, and a ratio margin that leaves room for the router's later moves
set eco_antenna_rounds 4
set eco_antenna_margin 50
# An SRAM branch whose lead is further than this from macro_clock_lead takes
# a new tap (ns).
set macro_clock_retap_band 0.15
# Chains of this many new rebuffer cells in series are taken out again
# (remove_buffer_chains); a grade's settings may set it, 0 keeps them.
if {![info exists eco_buffer_chain]} { set eco_buffer_chain 0 }
# In a tree balanced behind its gates, a gated branch whose latest register
# lies more than one delay step after the register mean loses delay buffers
# in the first round. With one buffer fewer it stays at or after the mean.
set eco_branch_band $trunk_delay_step
# Trunk rebalance and trimming in every round, not the first alone; a
# grade's settings may set it.
if {![info exists eco_clock_every_round]} { set eco_clock_every_round 0 }
# Early gated branches padded and late subtrees sped up in every round of
# clock balancing (pad_early_branches, speed_late_leaves); a grade's settings
# may set it.
if {![info exists eco_branch_balance]} { set eco_branch_balance 0 }
if {![info exists eco_round_session]} { set eco_round_session 0 }
# The metric loop's least slack that a grade holds at slow, on which the
# repair puts its own margin; none leaves the loop to the common margin.
set eco_loop_margin [expr {[info exists acs_loop_margin] ? $acs_loop_margin : 0}]

# A round in a session of its own reads the database of the round before
set first_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set database [expr {$first_round > 1 ? $::env(ECO_DATABASE) : "$build/route.odb"}]
read_db $database
read_kit_timing
read_constraints 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The clock's own setup uncertainty, on which the loop's margin adds
set eco_setup_uncertainty 0
if {$eco_loop_margin > 0} {
  set channel [open constraints/cloncurry_sova_$mode.sdc]
  set sdc_text [read $channel]
  close $channel
  if {![regexp {set_clock_uncertainty -setup ([0-9.]+) +\[get_clocks core_clk\]} $sdc_text -> eco_setup_uncertainty]} {
    error "ECO margin: no core_clk setup uncertainty in constraints/cloncurry_sova_$mode.sdc"
  }
}

set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
unset_case_analysis [get_ports $scan_enable_port]

# ---------------------------------------------------------------- Parasitics --
# A fresh session extracts the database as written; the SPEF then matches the
# one in memory.
proc read_extracted {database name} {
  global build
  set ::env(EXTRACT_ODB)  $database
  set ::env(EXTRACT_SPEF) $build/$name
  exec openroad -exit -no_init -threads $::threads flow/extract.tcl >& $build/$name.extract.log
  read_spef -corner slow $build/${name}_slow.spef
  read_spef -corner fast $build/${name}_fast.spef
  # Nets that repair changes are then estimated from placement. Without a
  # source the resizer takes wire-load models for them, which see no wire.
  est::set_parasitics_src placement
}

# Connections of each net, with the place of every cell on it
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# A buffering move that stops half way leaves its new buffer with no
# connection at all; such a cell goes.
proc remove_orphan_cells {} {
  set removed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set signals 0
    set connected 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      incr signals
      if {[$iterm getNet] ne "NULL"} { incr connected }
    }
    if {$signals > 0 && $connected == 0} {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  puts "ECO: [llength $removed] cells without connections removed: $removed"
}

proc route_antennas {} {
  global build fill_cells eco_antenna_rounds eco_antenna_margin droute_iterations
  set antenna_nets [check_antennas -report_file $build/eco_antenna.rpt]
  for {set round 1} {$antenna_nets > 0 && $round <= $eco_antenna_rounds} {incr round} {
    remove_fillers
    global_route -start_incremental
    repair_antennas -iterations 1 -ratio_margin $eco_antenna_margin
    detailed_placement
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter $droute_iterations -verbose 1
    set antenna_nets [check_antennas -report_file $build/eco_antenna.rpt]
    puts "ECO: antenna round $round, $antenna_nets nets break the rules"
  }
  return $antenna_nets
}

# The tree stage taps the SRAM branches on placement estimates. Extracted,
# the register mean comes out later and each branch moves by its own error,
# so a branch whose lead has left the band around macro_clock_lead takes a
# new tap, chosen on extracted arrivals. The wire to the new tap is the only
# estimated part; the next round measures it extracted.
proc retap_sram_branches {} {
  global macro_clock_lead macro_clock_retap_band macro_clock_buffer_pins macro_clock_groups
  set block [ord::get_db_block]
  set mean [expr {1e9 * [dict get [lindex [::clock_arrival::measure core_clk] 2] slow]}]
  set taps {}
  foreach tap [tree_taps] {
    if {[string match macro_clock_* [[lindex $tap 0] getName]]} continue
    lappend taps $tap
  }
  set changed 0
  foreach {pair members region} $macro_clock_groups {
    set buffer [$block findInst macro_clock_${pair}]
    if {$buffer eq "NULL"} { error "ECO: no SRAM clock buffer macro_clock_${pair}" }
    set input [$buffer findITerm [lindex $macro_clock_buffer_pins 0]]
    set output [[$buffer findITerm [lindex $macro_clock_buffer_pins 1]] getNet]
    set pin {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { set pin $iterm }
    }
    set arrival [clock_arrival_ns [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    set lead [expr {$mean - $arrival}]
    if {abs($lead - $macro_clock_lead) <= $macro_clock_retap_band} {
      puts [format "ECO: SRAM branch %-8s %.3f ns ahead of the registers, kept" $pair $lead]
      continue
    }
    set old_net [$input getNet]
    set tap_arrival [clock_arrival_ns [[[$old_net getFirstOutput] getInst] getName]/[[[$old_net getFirstOutput] getMTerm] getName]]
    set wanted [expr {$tap_arrival + ($lead - $macro_clock_lead)}]
    lassign [$buffer getLocation] x y
    set best {}
    foreach tap [taps_in_region $taps $region] {
      lassign $tap net tap_arrival_new tap_x tap_y
      set score [expr {abs($tap_arrival_new - $wanted) + (abs($tap_x - $x) + abs($tap_y - $y)) / 2.0e6}]
      if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $net $tap_arrival_new] }
    }
    $input disconnect
    $input connect [lindex $best 1]
    # The saved routes of both nets no longer reach their pins; they are
    # routed again like every other changed net.
    foreach net [list $old_net [lindex $best 1]] {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    incr changed
    puts [format "ECO: SRAM branch %-8s %.3f ns ahead of the registers, tap %s (%.3f ns) for %s (%.3f ns)" \
            $pair $lead [[lindex $best 1] getName] [lindex $best 2] [$old_net getName] $tap_arrival]
  }
  return $changed
}

# A net with loads in more than one bank channel is routed round the macros,
# through each channel's mouth, to about twice the Steiner tree that its
# placement estimate draws across them. A buffer that repair adds or resizes
# on such a net is sized on that estimate, so it takes the detour buffer
# instead. New cells can take the handles of the removed fill, so a cell
# counts as old only with its old master.
proc size_channel_buffers {old_cells} {
  global bank_order detour_buffer
  regexp {_(\d+)$} $detour_buffer -> detour_drive
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $old_cells $inst] && [lindex [dict get $old_cells $inst] 0] eq $master} continue
    if {![regexp {^sg13g2_buf_(\d+)$} $master -> drive] || $drive >= $detour_drive} continue
    set channels {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set region [clock_region [$load getInst]]
        if {$region in $bank_order && $region ni $channels} { lappend channels $region }
      }
    }
    if {[llength $channels] < 2} continue
    replace_cell [get_cells [$inst getName]] $detour_buffer
    puts "ECO: [$inst getName] ($master) drives loads in [join [lsort $channels] {, }], sized to $detour_buffer"
  }
}

# Timing repair can string dozens of small buffers along a long net, each
# sized on the placement estimate of its short piece. Routed round the
# macros, such a chain came out 1 ns slower than repaired. Every chain of at
# least eco_buffer_chain of its new buffers in series is taken out again,
# and the net is left to design repair's wire buffers and to sizing.
proc remove_buffer_chains {old_cells} {
  global eco_buffer_chain
  set block [ord::get_db_block]
  set new {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    # A new cell can take the handle of a removed filler.
    if {[dict exists $old_cells $inst] && [lindex [dict get $old_cells $inst] 0] eq [[$inst getMaster] getName]} continue
    dict set new $inst 1
  }
  set chained {}
  dict for {inst flag} $new {
    # A chain starts at a new buffer whose driver is not one.
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [dict exists $new [$driver getInst]]} continue
    set chain [list $inst]
    set current $inst
    while {1} {
      set loads [lmap iterm [[[$current findITerm X] getNet] getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
      if {[llength $loads] != 1 || ![dict exists $new [[lindex $loads 0] getInst]]} break
      set current [[lindex $loads 0] getInst]
      lappend chain $current
    }
    if {[llength $chain] >= $eco_buffer_chain} { lappend chained {*}[lmap inst $chain {$inst getName}] }
  }
  if {[llength $chained] == 0} { return 0 }
  remove_buffers {*}$chained
  puts "ECO: [llength $chained] buffers in chains of $eco_buffer_chain or more removed"
  return [llength $chained]
}

# A gated branch that came out late after routing gives up delay buffers
# from the end of its chain, ahead of or behind its gate, one at a time,
# until its latest register lies within band of the register mean.
proc trim_late_branches {band} {
  set block [ord::get_db_block]
  set trimmed 0
  foreach gate [$block getInsts] {
    if {![string match *lgcp* [[$gate getMaster] getName]]} continue
    set prefix [regsub -all {[^A-Za-z0-9_]} [$gate getName] _]
    set net [[$gate findITerm GCLK] getNet]
    while {1} {
      set arrivals [register_arrivals 0]
      set values [dict values $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      # Gates of the ring clock have no core_clk register below them.
      set below [lmap inst [registers_below $net] {if {![dict exists $arrivals $inst]} continue; dict get $arrivals $inst}]
      if {[llength $below] == 0} break
      set latest [tcl::mathfunc::max {*}$below]
      set chain [lsort -dictionary [lmap inst [$block getInsts] {
        if {![string match ${prefix}_delay_* [$inst getName]]} continue; $inst getName}]]
      if {$latest - $mean <= $band || [llength $chain] == 0} break
      set buffer [$block findInst [lindex $chain end]]
      set upstream [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $upstream
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      puts [format "ECO: %s latest register %+.3f ns from the mean, %d delay buffers left" \
              [$gate getName] [expr {$latest - $mean}] [expr {[llength $chain] - 1}]]
      incr trimmed
    }
  }
  return $trimmed
}

# A gated branch that came out early after routing takes one delay buffer
# more at the end of its chain, ahead of or behind its gate, where its
# earliest register lies more than band before the register mean and its
# latest stays within band after it with one delay step more. A branch
# without a chain has no place that the tree stage chose for one.
proc pad_early_branches {band} {
  global trunk_delay_buffer trunk_delay_step
  set block [ord::get_db_block]
  set padded 0
  foreach gate [$block getInsts] {
    if {![string match *lgcp* [[$gate getMaster] getName]]} continue
    set prefix [regsub -all {[^A-Za-z0-9_]} [$gate getName] _]
    set arrivals [register_arrivals 0]
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set below [lmap inst [registers_below [[$gate findITerm GCLK] getNet]] {
      if {![dict exists $arrivals $inst]} continue; dict get $arrivals $inst}]
    if {[llength $below] == 0} continue
    set earliest [tcl::mathfunc::min {*}$below]
    set latest [tcl::mathfunc::max {*}$below]
    if {$mean - $earliest <= $band || $latest + $trunk_delay_step - $mean > $band} continue
    set chain [lsort -dictionary [lmap inst [$block getInsts] {
      if {![regexp "^${prefix}_delay_(\\d+)$" [$inst getName] -> index]} continue; set index}]]
    if {[llength $chain] == 0} continue
    set last [$block findInst ${prefix}_delay_[lindex $chain end]]
    set index [expr {[lindex $chain end] + 1}]
    set net [[$last findITerm X] getNet]
    lassign [$last getLocation] x y
    set buffer [place_clock_cell $trunk_delay_buffer ${prefix}_delay_$index [microns $x] [microns $y]]
    set output [clock_net ${prefix}_delay_${index}_net]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $last} continue
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    puts [format "ECO: %s earliest register %+.3f ns from the mean, %d delay buffers" \
            [$gate getName] [expr {$earliest - $mean}] [expr {[llength $chain] + 1}]]
    incr padded
  }
  return $padded
}

# A tree builder's buffer above registers that arrive more than band after
# the register mean takes the next larger buffer where its own registers'
# mean lies more than half of band after the mean: a subtree whose sinks are
# sparse drives wires far longer than the clustering's diameter, and only
# that subtree is late against the rest of its branch. Returns the number of
# buffers resized.
proc speed_late_leaves {band} {
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set arrivals [register_arrivals 0]
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set above [dict create]
  dict for {inst arrival} $arrivals {
    if {$arrival - $mean <= $band} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set net [$clock_pin getNet]
    while {[$net getFirstOutput] ne "NULL"} {
      set cell [[$net getFirstOutput] getInst]
      if {![string match clkbuf_* [$cell getName]]} break
      dict set above [$cell getName] $cell
      set net [[$cell findITerm A] getNet]
    }
  }
  set resized 0
  dict for {name cell} $above {
    set size [lsearch $sizes [[$cell getMaster] getName]]
    if {$size < 0 || $size == [llength $sizes] - 1} continue
    set late [expr {[mean_below $arrivals [[$cell findITerm X] getNet]] - $mean}]
    if {$late <= 0.5 * $band} continue
    replace_cell [get_cells $name] [lindex $sizes [expr {$size + 1}]]
    puts [format "ECO: %s registers %+.3f ns from the mean, sized to %s" $name $late [lindex $sizes [expr {$size + 1}]]]
    incr resized
  }
  return $resized
}

# ---------------------------------------------------------------- Rounds ------
set antenna_nets [expr {[info exists ::env(ECO_ANTENNA_NETS)] ? $::env(ECO_ANTENNA_NETS) : 0}]
set router_violations [expr {[info exists ::env(ECO_ROUTER_VIOLATIONS)] ? $::env(ECO_ROUTER_VIOLATIONS) : 0}]
for {set round $first_round} {$round <= $eco_rounds} {incr round} {
  read_extracted $database eco_in$round
  set before [report_stage_timing eco_in$round]
  set slew_pins [sta::max_slew_violation_count]
  set capacitance_pins [sta::max_capacitance_violation_count]
  puts "ECO: eco_in$round, $slew_pins slew pins and $capacitance_pins capacitance pins over the limits"
  # A grade that balances its clock in every round also holds the register
  # skew before it stops.
  set skew_met 1
  if {$eco_clock_every_round} {
    set values [dict values [register_arrivals 0]]
    set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    set skew_met [expr {$skew <= $clock_skew_max}]
    puts [format "ECO: eco_in%d register skew %.3f ns at slow" $round $skew]
  }
  # A grade that holds the metric loop to a margin also meets it before it
  # stops: the repair takes the margin as uncertainty, the stop reads it.
  set loop_met [expr {$eco_loop_margin <= 0 || [dict get $before acs_loop_slow_ns] >= $eco_loop_margin}]
  if {$round > 1 && [dict get $before setup_wns_ns] >= 0 && [dict get $before hold_wns_ns] >= 0
      && $slew_pins == 0 && $capacitance_pins == 0 && $skew_met && $loop_met} {
    puts "ECO: round $round not needed"
    break
  }
  set detoured [nets_within_margins $eco_slew_margin $eco_cap_margin]

  # Repair on the routed wires
  set old_cells [dict create]
  foreach inst [$block getInsts] { dict set old_cells $inst [list [[$inst getMaster] getName] [$inst getLocation]] }
  set old_nets [net_signatures]
  retap_sram_branches
  remove_fillers
  global_route -start_incremental
  # New delay nets must come after the start, or the router never sees them.
  if {$round == 1 || $eco_clock_every_round} { rebalance_trunks $trunk_rebalance_band }
  if {($round == 1 || $eco_clock_every_round) && $gate_delay_after} { trim_late_branches $eco_branch_band }
  if {$eco_branch_balance} {
    pad_early_branches $eco_branch_band
    speed_late_leaves $eco_branch_band
  }
  buffer_at_drivers ECO $detoured
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  # Buffering reads a net's saved global route; where that route misses a
  # pin the router stops with GRT-0703, and the round goes on with sizing,
  # cloning and load splitting alone.
  # The loop's margin stands as setup uncertainty on its registers' clock
  # pins for this repair only.
  set margin_pins {}
  if {$eco_loop_margin > 0} {
    set margin_pins [get_pins -hierarchical u_add_compare_select*path_metric*/CLK]
    set_clock_uncertainty -setup [expr {$eco_setup_uncertainty + $eco_loop_margin}] $margin_pins
  }
  # Cloning and buffer removal also split or join nets on their saved
  # routes (run 45 stopped on GRT-0703 in cloning), so the repeat sizes
  # cells only.
  if {[catch {repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap} message]} {
    puts "ECO: setup repair stopped ($message); repeated with sizing alone"
    remove_orphan_cells
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffering \
      -skip_gate_cloning -skip_buffer_removal
  }
  if {$eco_buffer_chain > 0 && [remove_buffer_chains $old_cells]} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffering
  }
  if {[llength $margin_pins]} { unset_clock_uncertainty -setup $margin_pins }
  if {$eco_channel_buffers} { size_channel_buffers $old_cells }
  repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations
  report_stage_timing eco_repaired$round

  # Only new, resized and moved cells are legalised.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $old_cells $inst]} continue
    if {[dict get $old_cells $inst] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  filler_placement $fill_cells
  global_connect

  # Wires of every net whose pins changed or moved are routed again.
  set touched 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $old_nets $name] && [dict get $old_nets $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "ECO: round $round, [llength $locked] cells held, wires of $touched nets removed"
  global_route -end_incremental
  write_db $build/eco_unrouted$round.odb
  detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter $droute_iterations -verbose 1
  set antenna_nets [route_antennas]
  set router_violations [detailed_route_num_drvs]
  set database $build/eco_round$round.odb
  write_db $database

  # With eco_round_session the next round starts in a new session. In this
  # OpenROAD build the incremental global route of a round that follows a
  # detailed route in the same session can crash in the router's update of
  # pin access (signal 11 in FlexPA::updateDirtyInsts, run 49).
  if {$eco_round_session && $round < $eco_rounds} {
    exec env ECO_ROUND=[expr {$round + 1}] ECO_DATABASE=$database ECO_ANTENNA_NETS=$antenna_nets \
      ECO_ROUTER_VIOLATIONS=$router_violations openroad -exit -no_init -threads $::threads flow/eco.tcl >@ stdout 2>@ stderr
    exit
  }
}

# ---------------------------------------------------------------- Save --------
# The database and DEF are written before the closing extraction.
write_db $build/eco.odb
file copy -force $build/eco.odb $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
puts "ECO: $antenna_nets nets break the antenna rules"

read_extracted $build/final.odb eco_out
puts "ECO: timing, slew and capacitance on extracted parasitics (eco_out_slow.spef, eco_out_fast.spef)"
set timing [report_stage_timing eco]
set clocks [report_clock_arrivals eco]
set slew_pins [sta::max_slew_violation_count]
set capacitance_pins [sta::max_capacitance_violation_count]
puts "ECO: $slew_pins slew pins and $capacitance_pins capacitance pins over the limits"
write_metrics eco [dict merge $timing $clocks [dict create \
  router_violations $router_violations antenna_nets $antenna_nets \
  slew_pins $slew_pins capacitance_pins $capacitance_pins \
  instances [llength [$block getInsts]]]]

# The antenna rounds follow the last reroute. A net left here is for the
# sign-off run to judge, so the stage ends and says so.
if {$antenna_nets > 0} {
  puts "ECO: WARNING $antenna_nets nets still break the antenna rules after $eco_antenna_rounds rounds (see eco_antenna.rpt)"
}
