# -----------------------------------------------------------------------------
# views.tcl
# Hand-off views of the routed block
# -----------------------------------------------------------------------------

# VIEW is abstract, netlist, constraints or a corner, and FLOW_MODE the mode of
# the last two. Each timing model is written in a session of its own, because
# with several corners loaded a model takes the slow corner's clock-to-output
# into every corner.
source flow/common.tcl

set view   $::env(VIEW)
set out    $build/views
set corner_libraries [dict create \
  slow [list $cell_lib_slow $macro_lib_slow] \
  typ  [list $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib typ_1p20V_25C] \
  fast [list $cell_lib_fast $macro_lib_fast]]
file mkdir $out

proc write_header {path lines} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set channel [open $path w]
  puts -nonewline $channel "[join $lines \n]\n$text"
  close $channel
}

# ---------------------------------------------------------------- Abstract ----
if {$view eq "abstract"} {
  read_db $build/final.odb
  set block [ord::get_db_block]
  set lef $out/cloncurry_sova.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The bloated TopMetal1 obstruction covers the supply pins as well, and a
  # chip via that lands on a strap would then sit in the obstruction. The
  # obstruction is cut back to the die less the straps: vertical slabs between
  # every strap edge, each with the free spans of its height.
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set straps {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_strap_layer} continue
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $straps]} {
    error "views: no supply pin on $top_strap_layer"
  }
  set edges [lsort -integer -unique [concat [lindex $die_box 0] [lindex $die_box 2] \
    {*}[lmap strap $straps {list [lindex $strap 0] [lindex $strap 2]}]]]
  set obstruction {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set covered [lsort -integer -index 0 [lmap strap $straps {
      if {[lindex $strap 0] > $left || [lindex $strap 2] < $right} continue
      list [lindex $strap 1] [lindex $strap 3]
    }]]
    set bottom [lindex $die_box 1]
    foreach span [concat $covered [list [list [lindex $die_box 3] [lindex $die_box 3]]]] {
      lassign $span low high
      if {$low > $bottom} {
        lappend obstruction [list $left $bottom $right $low]
      }
      set bottom [expr {max($bottom, $high)}]
    }
  }

  set units [$block getDbUnitsPerMicron]
  set rectangles [lmap box $obstruction {
    format "     RECT  %s ;" [join [lmap value $box {expr {double($value) / $units}}] " "]
  }]
  set channel [open $lef r]
  set text [read $channel]
  close $channel
  set pattern "(\n    LAYER $top_strap_layer ;\n)     RECT \[^\n\]*\n"
  if {[regsub $pattern $text "\\1[join $rectangles \n]\n" text] != 1} {
    error "views: $lef has no single $top_strap_layer obstruction to cut back"
  }
  if {[string first TopMetal2 $text] >= 0} {
    error "views: $lef holds TopMetal2, which belongs to the chip"
  }
  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
  set header {
    "# cloncurry_sova abstract, written by flow/views.tcl from the routed database"
    "# (write_abstract_lef, TopMetal1 obstruction cut back to the supply straps)"
  }

  # Antenna areas, which releases 1.0 and 1.1 were handed off without
  if {[info exists ::env(VIEW_ANTENNA)] && $::env(VIEW_ANTENNA)} {
    set ::env(ANTENNA_ODB) $build/final.odb
    set ::env(ANTENNA_LEF) $lef
    exec [info nameofexecutable] -python -no_init flow/abstract_antenna.py >@ stdout 2>@ stderr
    lappend header "# (pin antenna areas from flow/abstract_antenna.py)"
  }
  write_header $lef $header
  puts "Views: $lef, [llength $obstruction] $top_strap_layer obstruction rectangles"
  exit
}

# ---------------------------------------------------------------- Netlists ----
# Cells with no signal pin (fill) are left out, as sign-off leaves them out.
if {$view eq "netlist"} {
  read_db $build/final.odb
  set physical {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
    set signals [llength [lmap pin [$master getMTerms] {
      if {[$pin getSigType] in {POWER GROUND}} continue
      set pin
    }]]
    if {!$signals} { lappend physical [$master getName] }
  }
  write_verilog -remove_cells $physical $out/cloncurry_sova.v
  write_verilog -include_pwr_gnd -remove_cells $physical $out/cloncurry_sova_pg.v
  puts "Views: $out/cloncurry_sova.v and cloncurry_sova_pg.v without [join $physical {, }]"
  exit
}

# ---------------------------------------------------------------- Timing ------
if {$view eq "constraints"} {
  set corner slow
} elseif {[dict exists $corner_libraries $view]} {
  set corner $view
} else {
  error "views: unknown view '$view'"
}
lassign [dict get $corner_libraries $corner] cell_lib macro_corner
set ::flow_corners [list $corner]
define_corners $corner
read_liberty -corner $corner $cell_lib
foreach master $macro_masters {
  read_liberty -corner $corner $kit_root/sg13g2_sram/lib/${master}_${macro_corner}.lib
}
read_db $build/final.odb
set spef $out/cloncurry_sova_$corner.spef

# The SDC as sign-off applies it: parasitics first, then the constraints with
# their drivers and the registers nearest the mean clock arrival as the
# references of the port budgets
if {$view eq "constraints"} {
  read_spef -corner $corner $spef
  read_constraints 1
  set_propagated_clock [all_clocks]
  set sdc $out/cloncurry_sova_$mode.sdc
  write_sdc -no_timestamp $sdc
  write_header $sdc [list \
    "# cloncurry_sova_$mode.sdc: $mode mode constraints as applied, written by" \
    "# flow/views.tcl (write_sdc) at the slow corner from the routed database"]
  puts "Views: $sdc"
  exit
}

# The input driver would enter every arc of the model, so it is left to the
# chip's own cells. The model leaves out the port delays, derates and
# uncertainty of the SDC as well: the chip applies its own.
set ::timing_view 1
read_constraints 1
set_propagated_clock [all_clocks]

# The writer sets the output loads aside, but on annotated nets the delays
# keep a load set before the parasitics were read, and its tables then add
# the chip's load to the SDC's. The loads go before the parasitics come in.
set_load 0 [all_outputs]
read_spef -corner $corner $spef
foreach clock {core_clk ring_clk} {
  puts [format "Views: %s mean register arrival %.3f ns at %s" $clock [mean_clock_arrival $clock] $corner]
}

set library cloncurry_sova_${mode}_$corner
set liberty $out/$library.lib
write_timing_model -scene $corner -library_name $library -cell_name cloncurry_sova $liberty

# The writer leaves the cell's area without its semicolon, and gives the
# supply ports as plain inputs. They become supply pins of the library's
# voltages, so that the chip does not see two unconnected inputs.
set channel [open $liberty r]
set text [read $channel]
close $channel
regsub -line {^(\s*area\s*:\s*[0-9.eE+-]+)\s*$} $text {\1 ;} text
regsub -line {^(\s*comment\s*:\s*)"";} $text "\\1\"$mode mode, $corner corner\";" text
if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  error "views: $liberty has no nominal voltage"
}
regsub -line {^(\s*nom_voltage\s*:.*)$} $text \
  "\\1\n  voltage_map ($supply_net, $voltage);\n  voltage_map ($ground_net, 0.0);" text
foreach {net type} [list $supply_net primary_power $ground_net primary_ground] {
  set pattern "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set replacement "pg_pin(\"$net\") \{\n      pg_type : $type;\n      voltage_name : \"$net\";\n    \}"
  if {[regsub $pattern $text $replacement text] != 1} {
    error "views: $liberty has no single plain pin $net to make a supply pin"
  }
}
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel
write_header $liberty [list \
  "/* $library: timing model of cloncurry_sova, written by flow/views.tcl" \
  "   (write_timing_model) from the routed database with its extracted" \
  "   parasitics and propagated clocks, without derates, uncertainty or port delays */"]
puts "Views: $liberty"
