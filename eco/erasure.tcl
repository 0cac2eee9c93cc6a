# -----------------------------------------------------------------------------
# erasure.tcl
# ERASE_FAILED change on release 1.0's routed database
# -----------------------------------------------------------------------------

source flow/common.tcl

# ---------------------------------------------------------------- Settings ----
# Release 1.0's final database and closing parasitics
set release          build/flow
set flop_master      sg13g2_sdfrbpq_1
set fanout_limit     8
set filler_prefix    FILLER_ERASURE_
set filler_serial    0
# Hold repair on the changed endpoints: the cell, a low estimate of its
# delay at the fast corner, and the slack each endpoint must reach (ns)
set hold_buffer      sg13g2_buf_1
set hold_buffer_step 0.05
set erasure_hold_margin 0.05
set erasure_rounds   3
set erasure_antenna_rounds 3

# ---------------------------------------------------------------- Start -------
read_db $release/final.odb
read_kit_timing
read_constraints 1
set_propagated_clock [all_clocks]
read_spef -corner slow $release/eco_out_slow.spef
read_spef -corner fast $release/eco_out_fast.spef
# Changed nets are estimated from placement until they are extracted.
est::set_parasitics_src placement
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Shift paths are timed for hold as well, as in the release flow.
unset_case_analysis [get_ports $scan_enable_port]

# ---------------------------------------------------------------- Lookups -----
proc cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "erasure: no cell $name" }
  return $inst
}

proc pin_net {name pin} {
  set net [[[cell $name] findITerm $pin] getNet]
  if {$net eq "NULL"} { error "erasure: $name/$pin is not connected" }
  return $net
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# The net behind an input port's buffer
proc port_net {name} {
  set loads [[[[ord::get_db_block] findBTerm $name] getNet] getITerms]
  if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
    error "erasure: port $name does not enter through one buffer"
  }
  return [[[[lindex $loads 0] getInst] findITerm X] getNet]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr count }
  }
  return $count
}

# ---------------------------------------------------------------- Edits -------
set added_cells {}
set changed_nets [dict create]
set all_changed  [dict create]

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq $net} return
  foreach changed [list $old $net] {
    if {$changed eq "NULL"} continue
    dict set ::changed_nets [$changed getName] 1
    dict set ::all_changed [$changed getName] 1
  }
  if {$old ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# Cells that are not in a list taken before
proc cells_since {before} {
  set seen [dict create]
  foreach inst $before { dict set seen $inst 1 }
  return [lmap inst [[ord::get_db_block] getInsts] {if {[dict exists $seen $inst]} continue; set inst}]
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "erasure: net $name exists already" }
  return $net
}

# A new cell starts on its anchor; the legaliser then moves it into free sites.
proc add_cell {master name anchor connections} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} { error "erasure: cell $name exists already" }
  $inst setLocation {*}[[cell $anchor] getLocation]
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections { attach $inst $pin $net }
  lappend ::added_cells $inst
  return $inst
}

proc add_flop {name anchor data output} {
  return [add_cell $::flop_master $name $anchor [list D $data Q $output]]
}

# ---------------------------------------------------------------- Fill --------
# Fill is taken out before the new cells are legalised and put back where no
# new cell landed, under its own name; the gaps left beside the new cells get
# fill of their own.
proc take_fill {} {
  set fill {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $::fill_cells} continue
    lassign [$inst getLocation] x y
    lappend fill [list [$inst getName] [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus] [$master getWidth]]
    odb::dbInst_destroy $inst
  }
  return $fill
}

proc put_fill {fill cells} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set rows [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set sizes {}
  foreach master $::fill_cells {
    lappend sizes [list [expr {[[$db findMaster $master] getWidth] / $site_width}] $master]
  }
  set sizes [lsort -integer -decreasing -index 0 $sizes]

  set removed {}
  set placed 0
  foreach item $fill {
    lassign $item name master x y orient status width
    set spans {}
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { lappend spans $span }
      }
    }
    if {![llength $spans]} {
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus $status
      continue
    }
    # What a new cell leaves of a fill cell takes smaller fill.
    lappend removed $name
    set free [list [list $x [expr {$x + $width}]]]
    foreach span $spans {
      set left {}
      foreach piece $free {
        lassign $piece low high
        if {[lindex $span 0] > $low} { lappend left [list $low [expr {min($high, [lindex $span 0])}]] }
        if {[lindex $span 1] < $high} { lappend left [list [expr {max($low, [lindex $span 1])}] $high] }
      }
      set free [lmap piece $left {if {[lindex $piece 1] <= [lindex $piece 0]} continue; set piece}]
    }
    foreach piece $free {
      lassign $piece low high
      set sites [expr {($high - $low) / $site_width}]
      foreach size $sizes {
        lassign $size count filler
        while {$sites >= $count} {
          set inst [odb::dbInst_create $block [$db findMaster $filler] "$::filler_prefix[incr ::filler_serial]"]
          $inst setOrient $orient
          $inst setLocation $low $y
          $inst setPlacementStatus $status
          set low [expr {$low + $count * $site_width}]
          incr sites -$count
          incr placed
        }
      }
    }
  }
  puts "Erasure: [llength $removed] fill cells removed, $placed placed in the gaps beside the new cells"
  global_connect
  return $removed
}

# Only the given cells move: every other placed cell is locked meanwhile.
proc legalize {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || $inst in $cells} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

# ---------------------------------------------------------------- Nets by tree
# Clock, reset and scan enable nets are taken from the buffer tree of a
# sibling's net: the nearest net of that tree with a free load.
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
      lappend pending [[[$iterm getInst] findITerm X] getNet]
    }
  }
  return $nets
}

proc net_place {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} { return [[$driver getInst] getLocation] }
  set bterm [lindex [$net getBTerms] 0]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# A net that already drives the pin on some flop, and no SRAM
proc drives_pin {net pin} {
  set found 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} { return 0 }
    if {[[$iterm getMTerm] getName] eq $pin && [$master findMTerm Q] ne "NULL"} { set found 1 }
  }
  return $found
}

proc nearest_with_room {nets inst pin {region ""}} {
  lassign [$inst getLocation] x y
  set best {}
  foreach net $nets {
    if {[load_count $net] >= $::fanout_limit || ![drives_pin $net $pin]} continue
    if {$region ne ""} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [clock_region [$driver getInst]] ne $region} continue
    }
    lassign [net_place $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  if {$best eq ""} { error "erasure: no net with a free load for [$inst getName]" }
  return [lindex $best 1]
}

# ---------------------------------------------------------------- Scan chains -
proc scan_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "erasure: scan net [$net getName] has no driver" }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      if {[$inst findITerm SCD] eq "NULL"} { error "erasure: scan net [$net getName] comes from [$inst getName]" }
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# A chain, traced back from its scan output to its scan input. The link of
# a flop is the net that feeds the next scan input, through any hold buffer.
proc trace_chain {index} {
  set block [ord::get_db_block]
  set buffer [[[[$block findBTerm "scan_out\[$index\]"] getNet] getFirstOutput] getInst]
  set sink [$buffer findITerm A]
  # The chain ends at the first buffer after its last flop, so the wire to
  # the port stays with that buffer when the end moves along the chain.
  while {1} {
    set driver [[$sink getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
    set sink [[$driver getInst] findITerm A]
  }
  set ::scan_output($index) $sink
  set flops {}
  while {1} {
    set net [$sink getNet]
    set source [scan_source $net]
    if {[string match *dbBTerm* $source]} {
      if {[$source getName] ne "scan_in\[$index\]"} { error "erasure: chain $index starts at [$source getName]" }
      break
    }
    set flops [linsert $flops 0 $source]
    set ::scan_link($source) $net
    set sink [$source findITerm SCD]
  }
  set ::scan_input($index) [[[lindex $flops 0] findITerm SCD] getNet]
  return $flops
}

proc planned_lengths {count chains} {
  set length [expr {($count + $chains - 1) / $chains}]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths [expr {max(0, min($length, $count - $chain * $length))}]
  }
  return $lengths
}

# New flops go in after the chain flop nearest to their first one, in the
# order of a walk from each to the nearest one left.
proc insert_flops {order flops} {
  lassign [[lindex $flops 0] getLocation] x y
  set best {}
  set position 0
  foreach inst $order {
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $position] }
    incr position
  }
  set after [lindex $best 1]
  set walk {}
  set current [lindex $order $after]
  set left $flops
  while {[llength $left]} {
    lassign [$current getLocation] x y
    set nearest {}
    foreach inst $left {
      lassign [$inst getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $inst] }
    }
    set current [lindex $nearest 1]
    lappend walk $current
    set left [lsearch -all -inline -not -exact $left $current]
  }
  puts "Erasure: [llength $flops] flops after [[lindex $order $after] getName]"
  return [linsert $order [expr {$after + 1}] {*}$walk]
}

# Each chain runs from its scan input through its flops to the first buffer
# towards its scan output. Only scan inputs that change are reconnected.
proc stitch {index flops} {
  set feed $::scan_input($index)
  foreach inst $flops {
    attach $inst SCD $feed
    set feed $::scan_link($inst)
  }
  set sink $::scan_output($index)
  attach [$sink getInst] [[$sink getMTerm] getName] $feed
}

# ---------------------------------------------------------------- Timing ------
proc pin_slack {pin kind} {
  return [get_property [get_pins $pin] $kind]
}

# Flop and SRAM inputs on changed nets. A net that loses or gains a scan
# load changes the timing of its functional loads too, such as SRAM data
# inputs whose hold is tight.
proc changed_endpoints {} {
  set pins {}
  foreach name [dict keys $::all_changed] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {([$inst findITerm SCD] ne "NULL" && $pin in {D SCD}) || [[$inst getMaster] isBlock]} {
        lappend pins "[$inst getName]/$pin"
      }
    }
  }
  return [lsort -unique $pins]
}

proc sta_pins {names} {
  set pins {}
  foreach name $names { lappend pins [get_pins $name] }
  return $pins
}

# ---------------------------------------------------------------- Chains ------
set chain_count [expr {$scan_chains_core + $scan_chains_ring}]
set chains_before {}
set core_order {}
for {set index 0} {$index < $chain_count} {incr index} {
  set chain($index) [trace_chain $index]
  lappend chains_before [llength $chain($index)]
  if {$index < $scan_chains_core} { lappend core_order {*}$chain($index) }
}
puts "Erasure: chain lengths before: $chains_before"

# ---------------------------------------------------------------- Edit --------
set fill [take_fill]
global_route -start_incremental

# Ring domain: write data, CONTROL[2] and the transfer word
set write_data [add_net {u_register_ring.frame_write_data\[2\]}]
set control    [add_net u_register_ring.control_erase_failed]
set transfer   [add_net u_register_ring.transfer_erase_failed]
add_flop {u_register_ring.frame_write_data\[2\]$_DFF_PN0_} {u_register_ring.frame_write_data\[1\]$_DFF_PN0_} \
  [port_net {ring_in_data[2]}] $write_data
add_flop {u_register_ring.control_erase_failed$_DFF_PN0_} {u_register_ring.control_max_flips\[0\]$_DFF_PN1_} \
  $write_data $control
add_flop {u_register_ring.transfer_erase_failed$_DFF_PN0_} {u_register_ring.transfer_max_flips\[0\]$_DFF_PN1_} \
  $control $transfer

# Core domain: shadow and applied setting
set shadow  [add_net u_register_ring.shadow_erase_failed]
set applied [add_net u_register_ring.applied_erase_failed]
add_flop {u_register_ring.shadow_erase_failed$_DFF_P_} {u_register_ring.shadow_max_flips\[0\]$_DFF_P_} \
  $transfer $shadow
add_flop {u_register_ring.applied_erase_failed$_DFF_PN0_} {u_register_ring.max_flips\[0\]$_DFF_PN1_} \
  $shadow $applied

# Output copy: a 7-bit count down from 102 while the copy differs
set counter_anchor {u_register_ring.apply_wait\[0\]$_DFFE_PN0P_}
set erase_failed [add_net erase_failed]
set pending      [add_net u_register_ring.erase_pending]
for {set bit 0} {$bit < 7} {incr bit} {
  set delay($bit) [add_net "u_register_ring.erase_delay\\\[$bit\\\]"]
  set next($bit)  [add_net "u_register_ring.erase_delay_next\\\[$bit\\\]"]
  add_flop "u_register_ring.erase_delay\\\[$bit\\\]\$_DFFE_PN0P_" $counter_anchor $next($bit) $delay($bit)
}
set copy_next [add_net u_register_ring.erase_failed_next]
add_flop {u_register_ring.erase_failed$_DFFE_PN0P_} $counter_anchor $copy_next $erase_failed
add_cell sg13g2_xor2_1 erasure_pending $counter_anchor [list A $applied B $erase_failed X $pending]

# Bits below each bit, ORed: the borrow of the count is their complement.
set lower(1) $delay(0)
for {set bit 2} {$bit <= 7} {incr bit} {
  set lower($bit) [add_net "u_register_ring.erase_delay_lower\\\[$bit\\\]"]
  add_cell sg13g2_or2_1 "erasure_delay_lower_$bit" $counter_anchor \
    [list A $lower([expr {$bit - 1}]) B $delay([expr {$bit - 1}]) X $lower($bit)]
}
set running $lower(7)
set load [add_net u_register_ring.erase_delay_load]
add_cell sg13g2_or2_1 erasure_delay_load $counter_anchor [list A $running B $pending X $load]
add_cell sg13g2_nor2b_1 erasure_delay_next_0 $counter_anchor [list A $delay(0) B_N $running Y $next(0)]
# Bits 1, 2, 5 and 6 of 102 are set and load on a pending change.
foreach {bit enable} [list 1 $load 2 $load 3 $running 4 $running 5 $load 6 $load] {
  set count [add_net "u_register_ring.erase_delay_count\\\[$bit\\\]"]
  add_cell sg13g2_xnor2_1 "erasure_delay_count_$bit" $counter_anchor [list A $delay($bit) B $lower($bit) Y $count]
  add_cell sg13g2_and2_1 "erasure_delay_next_$bit" $counter_anchor [list A $count B $enable X $next($bit)]
}

# The copy takes the applied bit when the count reaches 1.
set upper_low  [add_net u_register_ring.erase_delay_upper_low]
set upper_high [add_net u_register_ring.erase_delay_upper_high]
set last_count [add_net u_register_ring.erase_delay_last]
add_cell sg13g2_nor4_1 erasure_delay_upper_low $counter_anchor \
  [list A $delay(1) B $delay(2) C $delay(3) D $delay(4) Y $upper_low]
add_cell sg13g2_nor2_1 erasure_delay_upper_high $counter_anchor [list A $delay(5) B $delay(6) Y $upper_high]
add_cell sg13g2_and3_1 erasure_delay_last $counter_anchor [list A $delay(0) B $upper_low C $upper_high X $last_count]
add_cell sg13g2_mux2_1 erasure_copy $counter_anchor [list A0 $erase_failed A1 $applied S $last_count X $copy_next]

# A word captured while a change is on its way waits at apply_wait 2.
set wait0 [pin_net {u_register_ring.apply_wait\[0\]$_DFFE_PN0P_} Q]
set wait1 [pin_net {u_register_ring.apply_wait\[1\]$_DFFE_PN0P_} Q]
set capture    [add_net u_register_ring.erasure_capture]
set wait_two   [add_net u_register_ring.erasure_wait_two]
set wait_held  [add_net u_register_ring.erasure_wait_held]
set apply_hold [add_net u_register_ring.apply_hold]
add_cell sg13g2_xor2_1 erasure_capture $counter_anchor \
  [list A [pin_net {u_register_ring.u_config_request_sync.data_out$_DFF_PN0_} Q] \
        B [pin_net {u_register_ring.config_request_seen$_DFFE_PN0P_} Q] X $capture]
add_cell sg13g2_nor2b_1 erasure_wait_two $counter_anchor [list A $wait0 B_N $wait1 Y $wait_two]
add_cell sg13g2_and3_1 erasure_wait_held $counter_anchor \
  [list A [pin_net {u_register_ring.apply_pending$_DFFE_PN0P_} Q] B $wait_two C $pending X $wait_held]
add_cell sg13g2_nor2b_1 erasure_apply_hold $counter_anchor [list A $capture B_N $wait_held Y $apply_hold]
foreach bit {0 1} {
  set flop [cell "u_register_ring.apply_wait\\\[$bit\\\]\$_DFFE_PN0P_"]
  set data [[$flop findITerm D] getNet]
  set held [add_net "u_register_ring.apply_wait_next\\\[$bit\\\]"]
  add_cell sg13g2_mux2_1 "erasure_apply_wait_$bit" [$flop getName] \
    [list A0 $data A1 [[$flop findITerm Q] getNet] S $apply_hold X $held]
  attach $flop D $held
}

# CONTROL[2] on the data byte of a read of address 0x01
set read_flop [cell {u_register_ring.ring_out_data\[2\]$_DFF_PN0_}]
set anchor [$read_flop getName]
proc address_bit {bit} {
  return [pin_net "u_register_ring.frame_address\\\[$bit\\\]\$_DFF_PN0_" Q]
}
set address_low  [add_net u_register_ring.erasure_address_low]
set address_high [add_net u_register_ring.erasure_address_high]
set data_byte    [add_net u_register_ring.erasure_data_byte]
set control_n    [add_net u_register_ring.erasure_control_address_n]
set read_n       [add_net u_register_ring.erasure_read_n]
set control_read [add_net u_register_ring.erasure_control_read]
set read_data    [add_net u_register_ring.erasure_ring_out_data_2]
add_cell sg13g2_nor4_1 erasure_address_low $anchor \
  [list A [address_bit 1] B [address_bit 2] C [address_bit 3] D [address_bit 4] Y $address_low]
add_cell sg13g2_nor4_1 erasure_address_high $anchor \
  [list A [address_bit 5] B [address_bit 6] C [address_bit 7] D [pin_net {u_register_ring.frame_write$_DFF_PN0_} Q] Y $address_high]
add_cell sg13g2_nor2b_1 erasure_data_byte $anchor \
  [list A [pin_net {u_register_ring.position\[0\]$_DFF_PN0_} Q] B_N [pin_net {u_register_ring.position\[1\]$_DFF_PN0_} Q] Y $data_byte]
add_cell sg13g2_nand4_1 erasure_control_address $anchor \
  [list A $address_low B $address_high C $data_byte D [address_bit 0] Y $control_n]
add_cell sg13g2_nand3_1 erasure_read $anchor \
  [list A [port_net ring_in_valid] B [pin_net {u_register_ring.frame_for_node$_DFF_PN0_} Q] C $control Y $read_n]
add_cell sg13g2_nor2_1 erasure_control_read $anchor [list A $control_n B $read_n Y $control_read]
add_cell sg13g2_or2_1 erasure_ring_out_data_2 $anchor [list A [[$read_flop findITerm D] getNet] B $control_read X $read_data]
attach $read_flop D $read_data

# Postprocessor: the block's setting, taken with its first step
set stage_start [pin_net {u_parity_postprocessor.stage_start$_DFF_PN0_} Q]
set block_erase [add_net u_parity_postprocessor.block_erase]
set stage_erase [add_net u_parity_postprocessor.stage_erase]
set post_anchor {u_parity_postprocessor.stage_start$_DFF_PN0_}
add_cell sg13g2_mux2_1 erasure_stage $post_anchor [list A0 $block_erase A1 $erase_failed S $stage_start X $stage_erase]
add_flop {u_parity_postprocessor.block_erase$_DFF_PN0_} $post_anchor $stage_erase $block_erase

# Reliabilities of an erased step are cleared at the port registers. Two
# gates share the ten loads, within the fanout limit.
set valid  [pin_net {u_parity_postprocessor.stage_valid$_DFF_PN0_} Q]
set failed [pin_net {u_parity_postprocessor.block_failed$_DFFE_PN0P_} Q]
foreach side {0 1} {
  set keep($side) [add_net "u_parity_postprocessor.erasure_keep_$side"]
  add_cell sg13g2_nand3_1 "erasure_keep_$side" "u_parity_postprocessor.decoded_reliability_${side}\\\[2\\\]\$_DFFE_PN0P_" \
    [list A $valid B $failed C $stage_erase Y $keep($side)]
  for {set bit 0} {$bit < 5} {incr bit} {
    set flop [cell "u_parity_postprocessor.decoded_reliability_${side}\\\[$bit\\\]\$_DFFE_PN0P_"]
    set kept [add_net "u_parity_postprocessor.erasure_reliability_${side}\\\[$bit\\\]"]
    add_cell sg13g2_and2_1 "erasure_reliability_${side}_$bit" [$flop getName] \
      [list A [[$flop findITerm D] getNet] B $keep($side) X $kept]
    attach $flop D $kept
  }
}

# ---------------------------------------------------------------- Place -------
legalize $added_cells

# Clock, reset and scan enable from each flop's sibling tree; flops on the
# ungated core clock take the nearest leaf of their own region.
set core_leaves [tree_nets [[$block findBTerm core_clk] getNet]]
set scan_enables [tree_nets [[$block findBTerm $scan_enable_port] getNet]]
set siblings {
  {u_register_ring.frame_write_data\[2\]$_DFF_PN0_}    {u_register_ring.frame_write_data\[1\]$_DFF_PN0_}
  {u_register_ring.control_erase_failed$_DFF_PN0_}     {u_register_ring.control_max_flips\[0\]$_DFF_PN1_}
  {u_register_ring.transfer_erase_failed$_DFF_PN0_}    {u_register_ring.transfer_max_flips\[0\]$_DFF_PN1_}
  {u_register_ring.shadow_erase_failed$_DFF_P_}        {u_register_ring.shadow_max_flips\[0\]$_DFF_P_}
  {u_register_ring.applied_erase_failed$_DFF_PN0_}     {u_register_ring.max_flips\[0\]$_DFF_PN1_}
  {u_register_ring.erase_failed$_DFFE_PN0P_}           {u_register_ring.apply_wait\[0\]$_DFFE_PN0P_}
  {u_parity_postprocessor.block_erase$_DFF_PN0_}       {u_parity_postprocessor.stage_start$_DFF_PN0_}
}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend siblings "u_register_ring.erase_delay\\\[$bit\\\]\$_DFFE_PN0P_" {u_register_ring.apply_wait\[0\]$_DFFE_PN0P_}
}
set new_flops {}
foreach {name sibling} $siblings {
  set inst [cell $name]
  set model [cell $sibling]
  lappend new_flops $inst
  set clock [pin_net $sibling CLK]
  if {[tree_root $clock] eq [[$block findBTerm core_clk] getNet]} {
    set clock [nearest_with_room $core_leaves $inst CLK [clock_region $inst]]
  } else {
    set clock [nearest_with_room [tree_nets [tree_root $clock]] $inst CLK]
  }
  attach $inst CLK $clock
  set reset [pin_net $sibling RESET_B]
  if {[[[$reset getFirstOutput] getInst] getMaster] eq [[ord::get_db] findMaster [lindex $tie_high 0]]} {
    attach $inst RESET_B $reset
  } else {
    attach $inst RESET_B [nearest_with_room [tree_nets [tree_root $reset]] $inst RESET_B]
  }
  attach $inst SCE [nearest_with_room $scan_enables $inst SCE]
  puts [format "Erasure: %-52s CLK %-48s RESET_B %-24s SCE %s" $name [[[$inst findITerm CLK] getNet] getName] \
          [[[$inst findITerm RESET_B] getNet] getName] [[[$inst findITerm SCE] getNet] getName]]
}

# New flops into the chains of their clock; the core chains are then cut
# again at the planned lengths, which moves each boundary by a few flops.
set ring_flops {}
set core_north {}
set core_east {}
foreach inst $new_flops {
  set name [$inst getName]
  if {[string match *frame_write_data* $name] || [string match *control_erase* $name] || [string match *transfer_erase* $name]} {
    lappend ring_flops $inst
  } elseif {[string match u_parity_postprocessor.* $name]} {
    lappend core_east $inst
  } else {
    lappend core_north $inst
  }
}
foreach inst $new_flops { set scan_link($inst) [[$inst findITerm Q] getNet] }
set core_order [insert_flops $core_order $core_north]
set core_order [insert_flops $core_order $core_east]
set ring_index $scan_chains_core
set chain($ring_index) [insert_flops $chain($ring_index) $ring_flops]
set lengths [planned_lengths [llength $core_order] $scan_chains_core]
set start 0
for {set index 0} {$index < $scan_chains_core} {incr index} {
  set end [expr {$start + [lindex $lengths $index] - 1}]
  set chain($index) [lrange $core_order $start $end]
  set start [expr {$end + 1}]
}
set chains_after {}
for {set index 0} {$index < $chain_count} {incr index} {
  stitch $index $chain($index)
  lappend chains_after [llength $chain($index)]
}
puts "Erasure: chain lengths after: $chains_after"

# ---------------------------------------------------------------- Fanout ------
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [load_count $net] > $fanout_limit} {
    error "erasure: net $name has [load_count $net] loads"
  }
}

# ---------------------------------------------------------------- Route -------
# Wires of every net whose pins changed are routed again; antenna rounds
# follow the last reroute.
set rerouted [dict create]
proc route_changes {fill cells} {
  global build droute_iterations antenna_ratio_margin erasure_antenna_rounds
  set removed [put_fill $fill $cells]
  set block [ord::get_db_block]
  foreach name [dict keys $::changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    dict set ::rerouted $name 1
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set ::changed_nets [dict create]
  global_route -end_incremental
  detailed_route -output_drc $build/erasure_drc.rpt -droute_end_iter $droute_iterations -verbose 1

  set antenna_nets [check_antennas -report_file $build/erasure_antenna.rpt]
  for {set round 1} {$antenna_nets > 0 && $round <= $erasure_antenna_rounds} {incr round} {
    set fill [take_fill]
    global_route -start_incremental
    set before [$block getInsts]
    repair_antennas -iterations 1 -ratio_margin $antenna_ratio_margin
    set diodes [cells_since $before]
    lappend ::added_cells {*}$diodes
    legalize $diodes
    lappend removed {*}[put_fill $fill $diodes]
    global_route -end_incremental
    detailed_route -output_drc $build/erasure_drc.rpt -droute_end_iter $droute_iterations -verbose 1
    set antenna_nets [check_antennas -report_file $build/erasure_antenna.rpt]
    puts "Erasure: antenna round $round, [llength $diodes] diodes, $antenna_nets nets break the rules"
  }
  set ::antenna_nets $antenna_nets
  return $removed
}

# Database, views and closing parasitics of the round
proc save_round {} {
  global build fill_cells
  write_db $build/final.odb
  write_def $build/final.def
  write_verilog -remove_cells $fill_cells $build/final.v
  set ::env(EXTRACT_ODB)  $build/final.odb
  set ::env(EXTRACT_SPEF) $build/eco_out
  exec openroad -exit -no_init -threads $::threads flow/extract.tcl >& $build/eco_out.extract.log
  read_spef -corner slow $build/eco_out_slow.spef
  read_spef -corner fast $build/eco_out_fast.spef
}

set removed_fill [route_changes $fill $added_cells]
save_round

# ---------------------------------------------------------------- Repair ------
# Hold on the changed endpoints only: a buffer ahead of each one short of
# the margin, then the same reroute and extraction.
set endpoints [changed_endpoints]
for {set round 1} {$round <= $erasure_rounds} {incr round} {
  set short [dict create]
  foreach pin $endpoints {
    set slack [pin_slack $pin slack_min]
    if {$slack < $erasure_hold_margin} { dict set short $pin $slack }
  }
  puts "Erasure: repair round $round, [dict size $short] of [llength $endpoints] changed endpoints short of hold"
  if {![dict size $short]} break
  set fill [take_fill]
  global_route -start_incremental
  set before [$block getInsts]
  set groups [dict create]
  set deficits [dict create]
  dict for {pin slack} $short {
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    dict lappend groups $net $pin
    set deficit [expr {$erasure_hold_margin - $slack}]
    if {![dict exists $deficits $net] || $deficit > [dict get $deficits $net]} { dict set deficits $net $deficit }
  }
  dict for {net pins} $groups {
    set count [expr {max(1, int(ceil([dict get $deficits $net] / $hold_buffer_step)))}]
    puts [format "Erasure: %d hold buffers for %s, %.3f ns short" $count $pins [dict get $deficits $net]]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      insert_buffer -load_pins [sta_pins $pins] -buffer_cell $hold_buffer -buffer_name erasure_hold -net_name erasure_hold_net
    }
  }
  set buffers [cells_since $before]
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      dict set changed_nets [[$iterm getNet] getName] 1
      dict set all_changed [[$iterm getNet] getName] 1
    }
  }
  lappend added_cells {*}$buffers
  legalize $buffers
  lappend removed_fill {*}[route_changes $fill $buffers]
  save_round
}

# ---------------------------------------------------------------- Reports -----
puts "Erasure: timing, slew and capacitance on extracted parasitics (eco_out_slow.spef, eco_out_fast.spef)"
set timing [report_stage_timing erasure]
set clocks [report_clock_arrivals erasure]
set slew_pins [sta::max_slew_violation_count]
set capacitance_pins [sta::max_capacitance_violation_count]
set fanout_nets [llength [lmap name [dict keys $all_changed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [load_count $net] <= $fanout_limit} continue
  set name
}]]
puts "Erasure: $slew_pins slew pins and $capacitance_pins capacitance pins over the limits, $fanout_nets changed nets over the fanout limit"

# Worst paths through the outputs of the new cells
set changed_pins {}
foreach inst $added_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend changed_pins "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
set through [sta_pins $changed_pins]
# A path list lasts only until the next search, so each slack is read at once.
set changed_setup [get_property [lindex [find_timing_paths -through $through -path_delay max -corner slow -sort_by_slack] 0] slack]
set changed_hold  [get_property [lindex [find_timing_paths -through $through -path_delay min -corner fast -sort_by_slack] 0] slack]
puts [format "Erasure: changed logic worst setup %.3f ns (slow), worst hold %.3f ns (fast)" $changed_setup $changed_hold]
set paths $build/erasure_paths.rpt
report_checks -through $through -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $paths
report_checks -through $through -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $paths

write_metrics erasure [dict merge $timing $clocks [dict create \
  changed_setup_slow_ns $changed_setup changed_hold_fast_ns $changed_hold \
  router_violations [detailed_route_num_drvs] antenna_nets $antenna_nets \
  slew_pins $slew_pins capacitance_pins $capacitance_pins fanout_nets $fanout_nets \
  cells_added [llength $added_cells] fill_removed [llength $removed_fill] nets_rerouted [dict size $rerouted] \
  instances [llength [$block getInsts]]]]

# ---------------------------------------------------------------- Changes -----
set report [open $build/erasure_changes.rpt w]
puts $report "Cells added ([llength $added_cells])"
foreach inst $added_cells {
  lassign [$inst getLocation] x y
  puts $report [format "  %-56s %-18s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
puts $report "\nCells removed ([llength $removed_fill]), fill only"
foreach name $removed_fill { puts $report "  $name" }
puts $report "\nCells resized (0)"
puts $report "\nNets routed again or for the first time ([dict size $rerouted])"
foreach name [lsort [dict keys $rerouted]] { puts $report "  $name" }
puts $report "\nScan chain lengths"
puts $report "  before  $chains_before"
puts $report "  after   $chains_after"
close $report
puts "Erasure: [llength $added_cells] cells added, [llength $removed_fill] fill cells removed, [dict size $rerouted] nets routed"
if {$antenna_nets > 0} {
  puts "Erasure: WARNING $antenna_nets nets still break the antenna rules (see erasure_antenna.rpt)"
}
