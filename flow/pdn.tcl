# Power grid

# Connect cells and SRAMs, whose array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, TopMetal1 straps north to south as the partition's supply pins,
# and Metal5 straps east to west. Each Metal5 strap runs along the middle of a row and is
# kept to 1.2 um, because wider ones leave no room for the via stacks from the rails.
set row_height 3.78
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.20 -pitch [expr { 8 * $row_height }] \
  -offset [expr { $row_height / 2 - 0.60 }] -spacing [expr { 4 * $row_height - 1.20 }]
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 75.60 -offset 13.60 -spacing 33.80
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid: Metal5 straps across the Metal4 supply pins, close enough that at least two
# VDD straps fall inside the 18.9 um VDDARRAY! band of the 64x64 macros
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 1.80 -pitch 8.00 -offset 1.00 -spacing 2.20
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
