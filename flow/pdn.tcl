# -----------------------------------------------------------------------------
# pdn.tcl
# Power grid on Metal1, Metal5 and TopMetal1
# -----------------------------------------------------------------------------

# ---------------------------------------------------------------- Nets --------
add_global_connection -net $supply_net -pin_pattern {^VDD$} -power
add_global_connection -net $supply_net -pin_pattern {^VDD!$}
add_global_connection -net $supply_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# ---------------------------------------------------------------- Core grid ---
# TopMetal1 straps are the block's supply pins and take the supply from the
# chip's TopMetal2 along their whole length, so the drop is set by the Metal1
# rails between straps and by the via stacks. At 0.3 W a rail carries about
# 0.8 uA per um, and a 75.6 um segment fed at both ends drops under 0.2 mV,
# far inside 3% (36 mV). The strap width suits the chip's TopMetal2 crossings.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $top_strap_layer -width $top_strap_width \
  -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core_grid -layers [list Metal1 $top_strap_layer]

# ---------------------------------------------------------------- SRAM grid ---
# The SRAM supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 stripes. Metal5
# straps cross all of them and reach the TopMetal1 straps. An SRAM draws a few
# milliamperes at 140 MHz, spread over about 30 stripes of each net.
define_pdn_grid -name sram_grid -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram_grid -layer $macro_strap_layer -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram_grid -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid sram_grid -layers [list $macro_strap_layer $top_strap_layer]

pdngen
