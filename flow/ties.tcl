# -----------------------------------------------------------------------------
# ties.tcl
# Tie cells split by fanout and location
# -----------------------------------------------------------------------------

# Synthesis leaves one tie cell of each level. Its loads are split into groups
# of at most eight neighbours, each with its own tie cell at their centre.
proc split_tie_nets {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni [list [lindex $::tie_high 0] [lindex $::tie_low 0]]} continue
    set output [$inst findITerm [expr {[$master getName] eq [lindex $::tie_high 0] ? [lindex $::tie_high 1] : [lindex $::tie_low 1]}]]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      continue
    }

    # Loads by 40 um tile, in groups along x within each tile
    set tile [dbu 40.0]
    set tiles [dict create]
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      dict lappend tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] [list $x $y $iterm]
    }
    set groups {}
    dict for {key loads} $tiles {
      set loads [lsort -integer -index 0 $loads]
      for {set first 0} {$first < [llength $loads]} {incr first $::tie_max_fanout} {
        lappend groups [lrange $loads $first [expr {$first + $::tie_max_fanout - 1}]]
      }
    }
    if {[llength $groups] <= 1} continue

    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        set sum_x [expr {$sum_x + [lindex $load 0]}]
        set sum_y [expr {$sum_y + [lindex $load 1]}]
      }
      set name "[$inst getName]_split_$count"
      set tie [odb::dbInst_create $block $master $name]
      set tie_net [odb::dbNet_create $block "${name}_net"]
      $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $tie setPlacementStatus PLACED
      [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $tie_net
      }
      incr count
    }
    if {[llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  puts "Ties: $count tie cells of at most $::tie_max_fanout loads"
}
