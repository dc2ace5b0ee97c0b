# msr_top power grid: Metal1 rails, Metal5 and TopMetal1 straps, and a Metal5 grid over each SRAM

source flow/msr_top/setup.tcl
source flow/lib.tcl

open_stage floorplan

# Supply nets
# The SRAM array supply VDDARRAY! has no separate source in this block, so it joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Block grid
# The TopMetal1 straps are the block's supply pins, so the top can drop onto them from TopMetal2.
define_pdn_grid -name block -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid block -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid block -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 2}]
add_pdn_connect -grid block -layers {Metal1 TopMetal1}

# Metal5 runs parallel to the rails, so each strap lies exactly on a rail of its own net: the pitch
# is an even number of rows and the second net's strap sits an odd number of rows above the first.
# A strap over a rail of the other net would cut that rail off from every TopMetal1 strap.
# The via stack from a rail to the strap above it is held to a few cuts. Left free, it runs the
# whole length of the strap, and its Metal2 to Metal4 plates wall off every vertical route there.
add_pdn_stripe -grid block -layer Metal5 -width $strap5_width -pitch $strap5_pitch -offset [expr {2 * 3.78}]
add_pdn_connect -grid block -layers {Metal1 Metal5} -max_columns $rail_via_cuts
add_pdn_connect -grid block -layers {Metal5 TopMetal1}

# SRAM grid
# The macros' supply pins run north-south on Metal4, and VDD! only reaches into the pin-face end
# of most columns, so the Metal5 straps over a macro are close enough to cross that end too.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage power
