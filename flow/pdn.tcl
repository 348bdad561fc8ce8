add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, fed from the supply pads on the north and south edges through the ring
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 5.0 \
  -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# the first strap sits at the west edge, so that it crosses the supply pins beside the pin edge of the
# west-facing srams; at an offset of 13.6 um only 4 of the context sram's 68 VDD! pins met a strap
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 75.6 -offset 0.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# srams: supply pins run upright on Metal4, so a north or south facing sram takes Metal5 straps
# across them, and a rotated one, whose pins then run east to west, meets the TopMetal1 straps directly
define_pdn_grid -name sram_level -macro -cells $sram_masters -orient {R0 R180 MX MY} -grid_over_boundary
add_pdn_stripe -grid sram_level -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram_level -layers {Metal4 Metal5}
add_pdn_connect -grid sram_level -layers {Metal5 TopMetal1}

define_pdn_grid -name sram_turned -macro -cells $sram_masters -orient {R90 R270 MXR90 MYR90} -grid_over_boundary
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}

pdngen
