# -----------------------------------------------------------------------------
# floorplan.tcl
# Outline, SRAM column, pins and power grid
# -----------------------------------------------------------------------------

source flow/common.tcl
source flow/scan.tcl

read_kit_views
read_kit_timing
read_verilog $build/synth.v
link_design cloncurry_sova
read_constraints
set block [ord::get_db_block]

# ---------------------------------------------------------------- Netlist -----
# Buffers from ABC go; placement repairs what needs driving.
remove_buffers
replace_scan_flops

# ---------------------------------------------------------------- Outline -----
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]

# The die is 1.4 times as wide as it is high and the core sits inside it by the
# margins, which hold the pins. With W = 1.4 (H + 2 my) - 2 mx, the core height
# H solves 1.4 H^2 + (2.8 my - 2 mx) H - A = 0 for the core area A.
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} { set site_master [$lib findSite $site] }
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set a $aspect_ratio
set b [expr {2.0 * $aspect_ratio * $die_margin_y - 2.0 * $die_margin_x}]
set core_height [expr {(-$b + sqrt($b * $b + 4.0 * $a * $core_target)) / (2.0 * $a)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_height  [expr {$core_height + 2.0 * $die_margin_y}]
set core_width  [expr {round(($aspect_ratio * $die_height - 2.0 * $die_margin_x) / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2.0 * $die_margin_x}]

# A given die keeps its outline whatever the cell area; the floorplan check
# then holds the cell area to the target utilization.
if {[llength $fixed_die] == 2} {
  lassign $fixed_die die_width die_height
  set core_width  [expr {$die_width - 2.0 * $die_margin_x}]
  set core_height [expr {$die_height - 2.0 * $die_margin_y}]
  if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6 ||
      abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
    error "die $die_width x $die_height um leaves a core off the row and site grid"
  }
}

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "Floorplan: core %.2f x %.2f um, die %.2f x %.2f um (%.3f:1), utilization %.1f%%" \
        $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] [expr {100.0 * $utilization}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ---------------------------------------------------------------- Macros ------
set core      [$block getCoreArea]
set core_x0   [microns [$core xMin]]
set core_y0   [microns [$core yMin]]
set core_x1   [microns [$core xMax]]
set core_y1   [microns [$core yMax]]

proc place_sram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "Macro %-40s %-3s at %9.3f %9.3f" [$inst getName] $orient $x $y]
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

set bank_width     [microns [[[find_macro bank0_low] getMaster] getWidth]]
set bank_height    [microns [[[find_macro bank0_low] getMaster] getHeight]]
set reorder_width  [microns [[[find_macro reorder0] getMaster] getWidth]]
set reorder_height [microns [[[find_macro reorder0] getMaster] getHeight]]

if {$floorplan_arrangement eq "compact"} {
  # Reorder macros in the east corners, flush with the east edge: reorder0 in
  # the north-east with its pins down and reorder1 in the south-east mirrored
  # with its pins up. Both face the east region between them.
  set reorder_x [snap [expr {$core_x1 - $reorder_width}] $site_width]
  lassign $reorder_order reorder_north reorder_south
  place_sram [find_macro $reorder_north] $reorder_x [expr {$core_y1 - $reorder_height}] R0
  place_sram [find_macro $reorder_south] $reorder_x $core_y0 MX
  set reorder_top [expr {$core_y0 + $reorder_height}]

  # Bank column flush with the west edge. The top pair's channel ends level
  # with reorder0, so every channel's east mouth faces the open east region;
  # the column's foot holds the west pins.
  set column_x      $core_x0
  set column_height [expr {3 * (2 * $bank_height + $bank_channel) + 2 * $bank_pair_gap}]
  set pair_top      [expr {$core_y1 - $reorder_height + $bank_height}]
  set column_bottom [expr {$pair_top - $column_height}]
} else {
  # Reorder pair in the south-east: reorder0 above with its pins down, reorder1
  # below mirrored with its pins up, flush with the south edge.
  set reorder_x [snap [expr {$core_x1 - $reorder_east_gap - $reorder_width}] $site_width]
  place_sram [find_macro reorder1] $reorder_x $core_y0 MX
  place_sram [find_macro reorder0] $reorder_x [expr {$core_y0 + $reorder_height + $reorder_channel}] R0
  set reorder_top [expr {$core_y0 + 2.0 * $reorder_height + $reorder_channel}]

  # Bank column: each pair faces its pins into a shared channel, bank 0 at the
  # north edge. The column narrows the west band if it would meet the reorder
  # pair.
  set column_height [expr {3 * (2 * $bank_height + $bank_channel) + 2 * $bank_pair_gap}]
  set column_bottom [expr {$core_y1 - $column_height}]
  set column_x      [expr {$core_x0 + $west_band_width}]
  if {$column_bottom < $reorder_top + $column_reorder_gap} {
    set column_x [expr {min($column_x, $reorder_x - $column_reorder_gap - $bank_width)}]
  }
  set column_x [snap $column_x $site_width]
  if {$column_x < $core_x0 + 100.0} {
    error "bank column leaves a west band of [expr {$column_x - $core_x0}] um"
  }
  set pair_top $core_y1
}
if {$column_bottom < $core_y0} {
  error "bank column of [format %.2f $column_height] um does not fit the core"
}

set column_top $pair_top
set channels {}
foreach bank $bank_order {
  set low_y  [expr {$pair_top - $bank_height}]
  set high_y [expr {$low_y - $bank_channel - $bank_height}]
  place_sram [find_macro ${bank}_low]  $column_x $low_y  R0
  place_sram [find_macro ${bank}_high] $column_x $high_y MX
  lappend channels [list $column_x [expr {$high_y + $bank_height}] [expr {$column_x + $bank_width}] $low_y]
  set pair_top [expr {$high_y - $bank_pair_gap}]
}

# ---------------------------------------------------------------- Rows --------
# The kit has no tap or end cap cells; rows are only cut around the macros.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows under a box are cut away, the parts beside it kept on the site grid.
# Global placement counts every placement blockage against each fence
# region, so the compact floorplan, whose blocked area would exceed a
# channel's, takes rows away instead where it can.
proc cut_rows_under {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [dbu $y1] || [$box yMax] <= [dbu $y0]} continue
    if {[$box xMin] >= [dbu $x1] || [$box xMax] <= [dbu $x0]} continue
    set site   [$row getSite]
    set step   [$site getWidth]
    set name   [$row getName]
    set orient [$row getOrient]
    set left   [$box xMin]
    set right  [$box xMax]
    set y      [$box yMin]
    odb::dbRow_destroy $row
    set count [expr {([dbu $x0] - $left) / $step}]
    if {$count > 0} {
      odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $count $step
    }
    set start [expr {$left + int(ceil(double([dbu $x1] - $left) / $step)) * $step}]
    set count [expr {($right - $start) / $step}]
    if {$count > 0} {
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $count $step
    }
    incr cut
  }
  return $cut
}

# The 10 um gaps between bank pairs take no cells: they hold no pins, and a
# lone row there would strand cells far from their logic.
set pair_top $column_top
foreach bank [lrange $bank_order 0 end-1] {
  set gap_top    [expr {$pair_top - 2 * $bank_height - $bank_channel}]
  set gap_bottom [expr {$gap_top - $bank_pair_gap}]
  # The compact column's gaps take no cells either (run 44). A row kept in
  # a gap took cells of the crowded east region 100 um and more west of the
  # column's east edge, whose paths then missed setup by up to 3.2 ns after
  # routing (run 45). The design repair's wire buffers over the column find
  # rows in the channels instead, whose fences global route takes away.
  if {$floorplan_arrangement eq "compact"} {
    cut_rows_under $column_x $gap_bottom [expr {$column_x + $bank_width}] $gap_top
  } else {
    create_blockage -region [list $column_x $gap_bottom [expr {$column_x + $bank_width}] $gap_top]
  }
  set pair_top $gap_bottom
}

set column_east [expr {$column_x + $bank_width}]
if {$floorplan_arrangement eq "compact"} {
  # The strip over the column is four rows tall and far from every unit.
  if {$head_strip_blocked && $column_top < $core_y1} {
    cut_rows_under $core_x0 $column_top [expr {$column_east + $macro_halo}] $core_y1
  }

  # The foot reaches the east region only up the corridor beside reorder1,
  # about 124 upright tracks. Only its west strip takes cells, the port
  # registers and buffers of the west pins, and the corridor there stays
  # free for the nets that leave the foot. The strip reaches a strap of
  # each supply.
  # The legaliser's region check counts rows, so no row is taken away whole.
  # The corridor beside reorder1 keeps its rows, and the placement's foot
  # fence holds them.
  if {[llength $foot_cell_strip]} {
    cut_rows_under [expr {$core_x0 + $foot_cell_strip}] $core_y0 [expr {$column_east + $macro_halo}] $column_bottom
  }
  puts [format "Column: x %.2f to %.2f, y %.2f to %.2f; foot %.2f um, head strip %.2f um, corridor %.2f um" \
          $column_x $column_east $column_bottom $column_top [expr {$column_bottom - $core_y0}] \
          [expr {$core_y1 - $column_top}] [expr {$reorder_x - $column_east}]]
} elseif {$column_bottom < $reorder_top + $column_reorder_gap} {
  # The corridor between the column and the reorder pair is the only way up
  # from the south-west into the east band and into the reorder channel's west
  # mouth. It takes no cells, so that its tracks serve those nets.
  create_blockage -region [list $column_east [expr {$column_bottom - $corridor_margin}] \
                             $reorder_x [expr {$reorder_top + $corridor_margin}]]
  puts [format "Corridor: %.1f um wide, %.1f um of overlap, kept free of cells" \
          [expr {$reorder_x - $column_east}] [expr {$reorder_top - $column_bottom}]]
}

# ---------------------------------------------------------------- Pins --------
set die_mid_y [expr {$die_height / 2.0}]
proc span {from to} { return [format "%.2f-%.2f" $from $to] }

# West: clock and reset, then samples and early decisions, at mid-height or
# in the given window
set west_pins [concat core_clk core_rst_n \
                 [lmap i {7 6 5 4 3 2 1 0} {set _ "sample_0\[$i\]"}] \
                 [lmap i {7 6 5 4 3 2 1 0} {set _ "sample_1\[$i\]"}] \
                 sample_sync {early_bits[1]} {early_bits[0]} early_valid]
if {[llength $west_pin_window]} {
  set_io_pin_constraint -region left:[span {*}$west_pin_window] -pin_names $west_pins -group -order
} else {
  set_io_pin_constraint -region left:[span [expr {$die_mid_y - 40}] [expr {$die_mid_y + 40}]] \
    -pin_names $west_pins -group -order
}

# East: decoded output at the mouth of the reorder channel or in the window
set decoded_pins [concat decoded_valid {decoded_bits[1]} {decoded_bits[0]} \
                    [lmap i {4 3 2 1 0} {set _ "decoded_reliability_0\[$i\]"}] \
                    [lmap i {4 3 2 1 0} {set _ "decoded_reliability_1\[$i\]"}] \
                    decoded_block_start decoded_block_corrected decoded_block_failed]
if {[llength $decoded_pin_window]} {
  set_io_pin_constraint -region right:[span {*}$decoded_pin_window] -pin_names $decoded_pins -group -order
} else {
  set channel_y [expr {$core_y0 + $reorder_height}]
  set_io_pin_constraint -region right:[span [expr {$channel_y + 10}] [expr {$channel_y + $reorder_channel - 10}]] \
    -pin_names $decoded_pins -group -order
}

# North: register ring, east of the bank column or in the window
set ring_pins [concat ring_clk ring_rst_n ring_in_valid \
                 [lmap i {7 6 5 4 3 2 1 0} {set _ "ring_in_data\[$i\]"}] \
                 ring_out_valid [lmap i {7 6 5 4 3 2 1 0} {set _ "ring_out_data\[$i\]"}]]
if {[llength $ring_pin_window]} {
  set_io_pin_constraint -region top:[span {*}$ring_pin_window] -pin_names $ring_pins -group -order
} else {
  set ring_x [expr {$column_x + $bank_width + 150.0}]
  set_io_pin_constraint -region top:[span $ring_x [expr {$ring_x + 120}]] -pin_names $ring_pins -group -order
}

# South: test ports under the west band or in the window
set test_pins [concat scan_en test_mode \
                 [lmap i {0 1 2 3 4 5 6 7} {set _ "scan_in\[$i\]"}] \
                 [lmap i {0 1 2 3 4 5 6 7} {set _ "scan_out\[$i\]"}]]
if {[llength $test_pin_window]} {
  set_io_pin_constraint -region bottom:[span {*}$test_pin_window] -pin_names $test_pins -group -order
} else {
  set test_x [expr {$core_x0 + 150.0}]
  set_io_pin_constraint -region bottom:[span $test_x [expr {$test_x + 120}]] -pin_names $test_pins -group -order
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2

# ---------------------------------------------------------------- Power -------
source flow/pdn.tcl

foreach net [list $supply_net $ground_net] {
  check_power_grid -net $net -floorplanning
}

# ---------------------------------------------------------------- Save --------
write_metrics floorplan [dict create \
  core_width_um $core_width core_height_um $core_height \
  die_width_um $die_width die_height_um $die_height \
  cell_area_um2 [format %.1f $cell_area] macro_area_um2 [format %.1f $macro_area] \
  utilization_pct [format %.2f [expr {100.0 * $utilization}]]]
write_db $build/floorplan.odb
write_def $build/floorplan.def
