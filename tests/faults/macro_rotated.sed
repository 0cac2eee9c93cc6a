# -----------------------------------------------------------------------------
# macro_rotated.sed
# Bank SRAM turned to R180
# -----------------------------------------------------------------------------
# deliberate test bug: bank1_high turned to R180 in the placed DEF
# expect: bank1_high has orientation R180
# file: place.def
/bank1_high[^ ]* RM_IHPSG13_1P_256x64_c2_bm_bist/s/) FS ;/) S ;/
