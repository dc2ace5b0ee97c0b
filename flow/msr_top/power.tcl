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

# Rails under the Metal5 straps
# pdngen joins such a rail to the grid only through the few cuts to the strap above it, at the
# core's centre. Where rail_stacks is set, each crossing of such a rail with a TopMetal1 strap of
# its net gets the Via1 to Via4 stack that the other rails have there, landing on the Metal5 strap,
# which meets the TopMetal1 strap at that point. Release 1.1 added the same stacks by ECO.
proc rail_shapes {net} {
    set rails {}
    set straps {}
    set joins {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {[[$via getBottomLayer] getName] eq "Metal1"} {
                    lappend joins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "Metal1" && [$box getWireShapeType] eq "FOLLOWPIN"} {
                lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {$layer eq "TopMetal1" && [$box getWireShapeType] eq "STRIPE"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    list $rails $straps $joins
}

if {$rail_stacks} {
    set stack [lmap name $rail_stack_vias { [block] findVia $name }]
    if {"NULL" in $stack} { error "the grid has none of the vias $rail_stack_vias" }
    foreach net_name {VDD VSS} {
        set net [[block] findNet $net_name]
        lassign [rail_shapes $net] rails straps joins
        set wire [odb::dbSWire_create $net ROUTED]
        set count 0
        foreach rail $rails {
            lassign $rail rail_x0 rail_y0 rail_x1 rail_y1
            set y [expr {($rail_y0 + $rail_y1) / 2}]
            foreach strap $straps {
                lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
                if {$strap_x0 < $rail_x0 || $strap_x1 > $rail_x1 || $y < $strap_y0 || $y > $strap_y1} continue
                set joined 0
                foreach join $joins {
                    lassign $join join_x join_y
                    if {$join_y >= $rail_y0 && $join_y <= $rail_y1 && $join_x >= $strap_x0 && $join_x <= $strap_x1} { set joined 1; break }
                }
                if {$joined} continue
                set x [expr {($strap_x0 + $strap_x1) / 2}]
                foreach via $stack { odb::dbSBox_create $wire $via $x $y STRIPE }
                incr count
            }
        }
        puts "power: $count rail stacks added on $net_name"
    }
}

save_stage power
