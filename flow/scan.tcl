# -----------------------------------------------------------------------------
# scan.tcl
# Scan flop replacement and chain stitching
# -----------------------------------------------------------------------------

proc kept_plain {name} {
  foreach pattern $::scan_keep_plain {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Each plain flop is rebuilt as its scan twin under the same name, with the
# test enable on the scan enable port. OpenROAD's scan_replace can't leave
# synchronizer first stages out, and it crashes once the grid is built.
proc replace_scan_flops {} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set enable [$block findNet $::scan_enable_port]
  if {$enable eq "NULL"} {
    error "no net $::scan_enable_port to drive the scan enables"
  }

  set replaced 0
  set kept     {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_map $master]} continue
    set name [$inst getName]
    if {[kept_plain $name]} {
      lappend kept $name
      continue
    }

    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    $inst rename "${name}_plain"
    set scan [odb::dbInst_create $block [$db findMaster [dict get $::scan_map $master]] $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable
    incr replaced
  }
  puts "Scan: $replaced flops replaced, [llength $kept] kept plain"
  foreach name $kept { puts "  plain: $name" }
  return $replaced
}

# ---------------------------------------------------------------- Stitching ---
# Scan flops of one clock in the order of a serpentine over the placed die.
proc scan_flops_by_location {clock} {
  set band [dbu 60.0]
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $along $inst]
  }
  return [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $flop 2}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Chains of equal length from scan_in[first] onward; the scan outputs leave
# their tie cells for the last flop of each chain.
proc stitch_chains {flops first count} {
  set block [ord::get_db_block]
  set length [expr {int(ceil(double([llength $flops]) / $count))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    if {[llength $members] == 0} {
      error "scan chain [expr {$first + $chain}] has no flop"
    }
    set port [expr {$first + $chain}]
    set input [$block findBTerm "scan_in\[$port\]"]
    set output [$block findBTerm "scan_out\[$port\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$port\]"]
      $input connect $previous
    }
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst Q]
    }
    $output disconnect
    $output connect $previous
    puts [format "Scan chain %d: %d flops, %s to %s" $port [llength $members] \
            [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}

proc stitch_scan_chains {} {
  stitch_chains [scan_flops_by_location core_clk] 0 $::scan_chains_core
  stitch_chains [scan_flops_by_location ring_clk] $::scan_chains_core $::scan_chains_ring
}
