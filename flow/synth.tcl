# -----------------------------------------------------------------------------
# synth.tcl
# Yosys synthesis to the slow-corner cell library
# -----------------------------------------------------------------------------

yosys -import
package require json

source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set build       [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
file mkdir $build

set channel [open $design_json]
set design  [json::json2dict [read $channel]]
close $channel
set top     [dict get $design top]

# ---------------------------------------------------------------- Read --------
# Cells and SRAMs come in as black boxes from their Liberty views.
read_liberty -lib $cell_lib_slow
foreach master $macro_masters {
  read_liberty -lib $kit_root/sg13g2_sram/lib/${master}_${macro_lib_slow}.lib
}

set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
  foreach define [dict get $design defines] { lappend slang_args -D $define }
}
if {[dict exists $design inc] && [dict get $design inc] ne "null"} {
  foreach directory [dict get $design inc] { lappend slang_args -I $directory }
}
read_slang {*}$slang_args {*}[dict get $design files]
hierarchy -check -top $top

# ---------------------------------------------------------------- Generic -----
synth -top $top -flatten -run :fine -extra-map $lcu_map
synth -top $top -run fine:check -noabc
chformal -remove

# Register cells take the names of the signals they drive, for equivalence.
yosys rename -wire t:*DFF*
opt -purge

# ---------------------------------------------------------------- Mapping -----
set dont_use_args {}
foreach cell $dont_use_cells { lappend dont_use_args -dont_use $cell }

dfflibmap -liberty $cell_lib_slow {*}$dont_use_args
opt

setundef -zero

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints

# The delay-oriented script: the default one leaves slow logic on this kit.
abc -script $abc_script -liberty $cell_lib_slow {*}$dont_use_args \
    -constr $build/abc.constr -D $clock_period_ps

splitnets
opt_clean -purge

# One tie cell per level here; placement splits them by fanout.
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer

# ---------------------------------------------------------------- Checks ------
tee -o $build/synth_check.txt check -mapped
check -assert -mapped

set macros_found [llength [split [string trim [tee -q -s result.string select -list t:RM_IHPSG13_*]] "\n"]]
if {$macros_found != 8} {
  error "expected 8 SRAM macros, found $macros_found"
}

# ---------------------------------------------------------------- Count -------
# The sizing figure counts logic cells without buffers and tie cells.
tee -o $build/synth_stat.txt stat -liberty $cell_lib_slow
tee -q -o $build/synth_stat.json stat -json -liberty $cell_lib_slow
set channel [open $build/synth_stat.json]
set statistics [lindex [dict values [dict get [json::json2dict [read $channel]] modules]] 0]
close $channel

set counts [dict create total 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0]
dict for {type number} [dict get $statistics num_cells_by_type] {
  dict incr counts total $number
  switch -glob -- $type {
    sg13g2_buf_*   { dict incr counts buffers $number }
    sg13g2_tie*    { dict incr counts ties $number }
    sg13g2_*df*    { dict incr counts flops $number }
    sg13g2_*lgcp*  { dict incr counts clock_gates $number }
    RM_IHPSG13_*   { dict incr counts macros $number }
  }
}
set logic [expr {[dict get $counts total] - [dict get $counts buffers] - [dict get $counts ties] - [dict get $counts macros]}]
set channel [open $build/cell_count.txt w]
puts $channel [format "%-34s %8d" "logic cells (no buffers, ties)" $logic]
puts $channel [format "%-34s %8d" "buffers" [dict get $counts buffers]]
puts $channel [format "%-34s %8d" "tie cells" [dict get $counts ties]]
puts $channel [format "%-34s %8d" "standard cells in all" [expr {[dict get $counts total] - [dict get $counts macros]}]]
puts $channel [format "%-34s %8d" "flip-flops" [dict get $counts flops]]
puts $channel [format "%-34s %8d" "clock gates" [dict get $counts clock_gates]]
puts $channel [format "%-34s %8d" "SRAM macros" [dict get $counts macros]]
puts $channel [format "%-34s %8.0f" "standard cell area (um2)" [dict get $statistics area]]
close $channel

# ---------------------------------------------------------------- Write -------
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
