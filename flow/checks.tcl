# -----------------------------------------------------------------------------
# checks.tcl
# Constraint, macro and supply checks on a placed database
# -----------------------------------------------------------------------------

source flow/common.tcl

read_db $build/place.odb
read_kit_timing
read_constraints
set block [ord::get_db_block]
set failures {}

# ---------------------------------------------------------------- Constraints -
# Every endpoint timed, every register clocked, no combinational loop
set report $build/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock > $report
set channel [open $report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  lappend failures "check_setup: [lindex [split $findings \n] 0] (see $report)"
}

# ---------------------------------------------------------------- Macros ------
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro [$inst getName] has orientation [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 8} {
  lappend failures "[llength $macros] macros placed, 8 expected"
}

# ---------------------------------------------------------------- Supplies ----
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      if {$unconnected < 10} { puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
      incr unconnected
    }
  }
}
if {$unconnected} {
  lappend failures "$unconnected supply pins unconnected"
}
foreach net [list $supply_net $ground_net] {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}

# ---------------------------------------------------------------- Verdict -----
if {[llength $failures]} {
  foreach failure $failures { puts "CHECK FAIL: $failure" }
  error "[llength $failures] placement checks failed"
}
puts "CHECK PASS: constraints, macros and supplies"
