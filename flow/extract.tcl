# -----------------------------------------------------------------------------
# extract.tcl
# Routed parasitics at the slow and fast corners
# -----------------------------------------------------------------------------

# Runs in a session of its own: extraction drops the router's patches from the
# database in memory, so it never shares a session that writes one.
source flow/common.tcl

set database  $::env(EXTRACT_ODB)
set spef_base $::env(EXTRACT_SPEF)
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

read_db $database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef ${spef_base}_typ.spef

# ---------------------------------------------------------------- Corners -----
# The rules are nominal only. Maximum and minimum RC take the capacitance
# 12% up and down, with wire resistance as extracted.
set channel [open ${spef_base}_typ.spef r]
set nominal [read $channel]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88} {
  set count [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled]
  if {$count != 1} {
    error "extract: no '*C_UNIT 1 PF' line in ${spef_base}_typ.spef"
  }
  set channel [open ${spef_base}_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
}
puts "Extract: ${spef_base}_slow.spef and _fast.spef from $database"
