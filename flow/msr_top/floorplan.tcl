# msr_top floorplan: outline, macros, keep-outs and pins

source flow/msr_top/setup.tcl
source flow/lib.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_timing_views
read_verilog $netlist
link_design $design
read_constraints func

# Outline
# Flops count at the size of their scan twins, since the swap follows at once.
set db [ord::get_db]
set scan_area [expr {[[$db findMaster $scan_flop] getArea] / double([dbu] * [dbu])}]
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getArea] / double([dbu] * [dbu])}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] eq $plain_flop} {
        set cell_area [expr {$cell_area + $scan_area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site_width 0.48
set row_height 3.78
if {[llength $core_size]} {
    lassign $core_size core_width core_height
} else {
    set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
    set core_width [expr {ceil(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
    set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2 after the scan swap, macros %.0f um2, core %.2f x %.2f um, starting utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]

set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Tracks on the cells' grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28

# Macros, found by master and placed on the row grid
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_margin_x + $core_width}]
set core_top [expr {$core_margin_y + $core_height}]
proc on_grid {x y} {
    list [expr {$::core_margin_x + round(floor(($x - $::core_margin_x) / 0.48 + 1e-6) * 48) / 100.0}] \
         [expr {$::core_margin_y + round(floor(($y - $::core_margin_y) / 3.78 + 1e-6) * 378) / 100.0}]
}

# History along the north edge from the north-west corner, pins facing south
set x $core_left
foreach inst [instances_of $hist_master] {
    set height [to_um [[$inst getMaster] getHeight]]
    set width [to_um [[$inst getMaster] getWidth]]
    place_macro -macro_name [$inst getName] -location [on_grid $x [expr {$core_top - $height}]] -orientation R0 -exact
    set x [expr {$x + $width + $macro_gap}]
}
set history_right [expr {$x - $macro_gap}]
set history_bottom [to_um [[[lindex [instances_of $hist_master] 0] getBBox] yMin]]

# Candidates on the south edge flush east, pins facing north. The last one by name is the most easterly.
set x $core_right
foreach inst [lreverse [instances_of $cand_master]] {
    set width [to_um [[$inst getMaster] getWidth]]
    set x [expr {$x - $width}]
    place_macro -macro_name [$inst getName] -location [on_grid $x $core_bottom] -orientation MX -exact
    set x [expr {$x - $macro_gap}]
}
set candidates_left [expr {$x + $macro_gap}]
set candidates_top [to_um [[[lindex [instances_of $cand_master] 0] getBBox] yMax]]

# Merge table on the east side at mid-height, pins facing south. It stands off the core's east edge
# by a routing channel, because flush there it left the wires between the east's upper and lower
# halves only the die margin to pass in, and global routing overflowed in it.
set merge [lindex [instances_of $merge_master] 0]
set merge_width [to_um [[$merge getMaster] getWidth]]
set merge_height [to_um [[$merge getMaster] getHeight]]
place_macro -macro_name [$merge getName] \
    -location [on_grid [expr {$core_right - $merge_east_channel - $merge_width}] [expr {$core_bottom + ($core_height - $merge_height) / 2}]] \
    -orientation R0 -exact
set merge_box [$merge getBBox]
set merge_bottom [to_um [$merge_box yMin]]

foreach inst [macros] { $inst setPlacementStatus FIRM }

# Keep-outs
# Rows go within the shallow keep-out, and a hard blockage covers the rest of the deep one in front of each pin face.
cut_rows -halo_width_x $side_keepout -halo_width_y $side_keepout
foreach inst [macros] {
    lassign [keepout_box $inst] x1 y1 x2 y2
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set region [list [to_um $x1] [to_um $y1] [to_um $x2] [to_um [$box yMin]]]
    } else {
        set region [list [to_um $x1] [to_um [$box yMax]] [to_um $x2] [to_um $y2]]
    }
    lassign $region x1 y1 x2 y2
    create_blockage -region [list [expr {max($x1, $core_left)}] [expr {max($y1, $core_bottom)}] \
                                  [expr {min($x2, $core_right)}] [expr {min($y2, $core_top)}]]
}

# The merge table's read data and the logic north of it pass round the macro's west end, where global
# routing was a track short, so that passage is kept free of cells for a further channel width.
set merge_left [to_um [$merge_box xMin]]
create_blockage -region [list [expr {$merge_left - $side_keepout - $merge_west_channel}] [expr {$merge_bottom - $side_keepout}] \
                              [expr {$merge_left - $side_keepout}] [expr {[to_um [$merge_box yMax]] + $side_keepout}]]

# Pins
# The reply pins face the merge macro's pins below it, where the output logic sits. Above the macro
# they drew half the output registers north, and their wires filled the channel east of the macro.
# core_clk comes down from the payload clock generator at the north-east corner. The test pins sit
# east of the history row, away from the clock pin.
# A grade keeps the pins of the release whose place it takes: each signal pin goes where that release's
# abstract has it, on its layer and at its size.
proc abstract_pins {path} {
    set file [open $path]
    set pins {}
    set name ""
    set layer ""
    foreach line [split [read $file] "\n"] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            PIN { set name [lindex $words 1]; set layer ""; set use SIGNAL }
            USE { set use [lindex $words 1] }
            LAYER { set layer [lindex $words 1] }
            RECT {
                if {$name ne "" && $use eq "SIGNAL" && ![dict exists $pins $name]} {
                    dict set pins $name [list $layer {*}[lrange $words 1 4]]
                }
            }
            END { if {[lindex $words 1] eq $name} { set name "" } }
        }
    }
    close $file
    if {![dict size $pins]} { error "no signal pin in $path" }
    return $pins
}

if {$pin_source ne ""} {
    set pins [abstract_pins $pin_source]
    foreach port [[block] getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        set name [$port getName]
        if {![dict exists $pins $name]} { error "$pin_source has no pin $name" }
        lassign [dict get $pins $name] layer x0 y0 x1 y1
        place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }
    puts "floorplan: [llength [[block] getBTerms]] pins placed as in $pin_source"
} else {
    place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list [expr {$die_width - $clock_pin_from_corner}] $die_height] -force_to_die_boundary

    set north_pins {core_rst_n scan_en scan_mode}
    set south_pins {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite}
    set west_pins {smp_valid smp_tsync}
    set east_pins {rpl_tvalid rpl_tready rpl_tlast irq}
    foreach bit {0 1 2 3 4 5 6} { lappend north_pins "scan_in\[$bit\]" "scan_out\[$bit\]" }
    lappend south_pins {scan_in[7]} {scan_out[7]}
    foreach port [[block] getBTerms] {
        set name [$port getName]
        switch -glob $name {
            smp_data* { lappend west_pins $name }
            rpl_tdata* { lappend east_pins $name }
            apb_paddr* - apb_pwdata* - apb_pstrb* - apb_pprot* - apb_prdata* - apb_pready - apb_pslverr { lappend south_pins $name }
        }
    }
    set west_top [expr {$history_bottom - $pin_face_keepout}]
    set cand_clear [expr {$candidates_top + $pin_face_keepout}]
    set_io_pin_constraint -pin_names $north_pins -region top:[expr {$history_right + 40}]-[expr {$die_width - $clock_pin_from_corner - 40}]
    set_io_pin_constraint -pin_names $west_pins -region left:[expr {$cand_clear}]-[expr {$west_top}]
    set_io_pin_constraint -pin_names $east_pins -region right:[expr {$cand_clear}]-[expr {$merge_bottom - $pin_face_keepout}]
    set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$core_left}]-[expr {$candidates_left - $side_keepout}]
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
}

save_stage floorplan
