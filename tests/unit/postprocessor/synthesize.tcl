# -----------------------------------------------------------------------------
# synthesize.tcl
# Postprocessor cell count at the slow corner
# -----------------------------------------------------------------------------

yosys -import

set root      [file normalize [file join [file dirname [info script]] .. .. ..]]
set build     $root/build/postprocessor
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
set top       parity_postprocessor

# ---------------------------------------------------------------- Read --------
read_liberty -lib $cell_lib
read_liberty -lib $sram_lib

read_slang --top $top --ignore-assertions \
  $root/rtl/cloncurry_sova_pkg.sv \
  $build/clock_gate.sv \
  $root/rtl/sram_two_port_256x32.sv \
  $root/rtl/reorder_buffer.sv \
  $root/rtl/block_analyzer.sv \
  $root/rtl/flip_set_search.sv \
  $root/rtl/parity_postprocessor.sv
hierarchy -check -top $top

# ---------------------------------------------------------------- Map ---------
synth -top $top -flatten
dfflibmap -liberty $cell_lib -dont_use sg13g2_dfrbp_2 -dont_use sg13g2_sdfbbp_1
opt
abc -liberty $cell_lib -D 7140 -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# ---------------------------------------------------------------- Report ------
check -assert -mapped
tee -o $build/synth_stat.txt stat -liberty $cell_lib
write_verilog -noattr $build/parity_postprocessor_synth.v
