# Power grid

source [file join [file dirname [info script]] lib common.tcl]

load_stage 1_4_scan

# Tie every cell and SRAM supply pin to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, Metal5 straps across, TopMetal1 straps upright as the block's pins.
# Each Metal5 strap is centred between two rails (offsets count to the centre), and a pair spans an
# odd number of rows, because a strap over a rail blocks that rail's via stack to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 98.28 -spacing 47.14 -offset 24.57
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid: Metal5 straps across the upright Metal4 supply pins.
# A strap pitch under 38 um makes every VDD! segment, the shortest at 38.8 um, meet a VDD strap.
define_pdn_grid -name sram -macro -cells [list $::env(SRAM_SMALL) $::env(SRAM_LARGE)] \
  -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 18.9 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_supply_pins
check_supply_grid -floorplanning
save_stage 1_floorplan
