# msr_top spare cells, added after global placement and before the chains are stitched

set db [ord::get_db]
set core [[block] getCoreArea]
set site [[lindex [[block] getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set row_orient {}
foreach row [[block] getRows] { dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient] }

# Free space
# A group may not touch a macro's keep-out, the deep one in front of its pin face included, nor any
# placement blockage.
set blocked {}
foreach inst [macros] { lappend blocked [keepout_box $inst] }
foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc is_free {x1 y1 x2 y2} {
    set core $::core
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} { return 0 }
    foreach box $::blocked {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} { return 0 }
    }
    return 1
}

# Group layout
# The spares stand side by side in one row, with the tie cells that hold their inputs at the west end.
set members [list tielo $tie_low_cell tiehi $tie_high_cell {*}$spare_cells]
set group_width 0
foreach {role cell} $members { incr group_width [[$db findMaster $cell] getWidth] }

proc place_on_row {inst x y} {
    set core $::core
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $::row_height * $::row_height}]
    $inst setOrient [dict get $::row_orient $y]
    $inst setLocation [expr {[$core xMin] + ($x - [$core xMin]) / $::site_width * $::site_width}] $y
    $inst setPlacementStatus PLACED
}

proc add_cell {cell name x y} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $cell] $name]
    place_on_row $inst $x $y
    return $inst
}

# Groups on the grid
set scan_en_net [[[block] findBTerm scan_en] getNet]
set clock_net [[[block] findBTerm core_clk] getNet]
lassign $spare_pitch pitch_x pitch_y
set columns [expr {int([to_um [$core dx]] / $pitch_x)}]
set rows [expr {int([to_um [$core dy]] / $pitch_y)}]
set offset_x [expr {([$core dx] - [um [expr {$columns * $pitch_x}]]) / 2}]
set offset_y [expr {([$core dy] - [um [expr {$rows * $pitch_y}]]) / 2}]
set cells [llength [[block] getInsts]]
set groups 0
set spare_flops {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + $offset_x + [um [expr {($column + 0.5) * $pitch_x}]] - $group_width / 2}]
        set y [expr {[$core yMin] + $offset_y + [um [expr {($row + 0.5) * $pitch_y}]]}]
        if {![is_free $x $y [expr {$x + $group_width}] [expr {$y + $row_height}]]} continue

        set prefix spare_${column}_${row}
        set low [odb::dbNet_create [block] ${prefix}_low]
        set high [odb::dbNet_create [block] ${prefix}_high]
        foreach {role cell} $members {
            set inst [add_cell $cell ${prefix}_$role $x $y]
            set x [expr {$x + [[$inst getMaster] getWidth]}]
            switch $role {
                tielo { [$inst findITerm L_LO] connect $low }
                tiehi { [$inst findITerm L_HI] connect $high }
                flop {
                    [$inst findITerm D] connect $low
                    [$inst findITerm RESET_B] connect $high
                    [$inst findITerm SCE] connect $scan_en_net
                    # Stitching chains each flop from the net on its Q, which a spare would not have
                    [$inst findITerm Q] connect [odb::dbNet_create [block] ${prefix}_q]
                    lappend spare_flops $inst
                    continue
                }
                default {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} { $iterm connect $low }
                    }
                }
            }
            # Repair would take the spares and their ties for dead logic
            $inst setDoNotTouch 1
        }
        incr groups
    }
}
if {$groups != $spare_groups} { error "the spare grid holds $groups groups, the settings expect $spare_groups" }

# Spare clock gates
# scan_en opens them for shift, and in function they stay shut, so the spare flops draw no clock. One
# gate for the whole core would hang flops 2.5 mm apart on one subtree, so each region has its own.
# A gate's enable is not tied low: with scan_en held at 0 the timer would then take its output for a
# constant, leave the spare flops unclocked and their successors' scan inputs unconstrained, and the
# checks of the first placement fail. It comes from a scan flop behind the same gate with its data
# input tied low, which shuts the gate at the first clock edge at the latest.
# Neither the gates nor the flops carry dont_touch, since the tree builder must drive them.
lassign $spare_gate_regions region_columns region_rows
set region_width [expr {[$core dx] / $region_columns}]
set region_height [expr {[$core dy] / $region_rows}]
set regions {}
foreach flop $spare_flops {
    lassign [location_of [$flop findITerm Q]] x y
    set key [expr {min(($x - [$core xMin]) / $region_width, $region_columns - 1)}]_[expr {min(($y - [$core yMin]) / $region_height, $region_rows - 1)}]
    dict lappend regions $key $flop
}
set gate_members [list tielo $tie_low_cell tiehi $tie_high_cell enable $scan_flop gate $clock_gate_cell]
set gate_width 0
foreach {role cell} $gate_members { incr gate_width [[$db findMaster $cell] getWidth] }
dict for {key flops} $regions {
    set xs [lmap flop $flops { lindex [location_of [$flop findITerm Q]] 0 }]
    set ys [lmap flop $flops { lindex [location_of [$flop findITerm Q]] 1 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - $gate_width / 2}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {![is_free $x $y [expr {$x + $gate_width}] [expr {$y + $row_height}]]} {
        # The middle of a region that a macro cuts can fall in its keep-out: the nearest flop's row then
        set nearest [lindex [lsort -integer -index 0 [lmap px $xs py $ys { list [expr {abs($px - $x) + abs($py - $y)}] $px $py }]] 0]
        lassign $nearest distance x y
        set y [expr {$y + $row_height}]
    }

    set prefix spare_gate_$key
    set low [odb::dbNet_create [block] ${prefix}_low]
    set high [odb::dbNet_create [block] ${prefix}_high]
    set enable [odb::dbNet_create [block] ${prefix}_enable_q]
    set gated [odb::dbNet_create [block] spare_clock_$key]
    foreach {role cell} $gate_members {
        set inst [add_cell $cell [expr {$role eq "gate" ? $prefix : "${prefix}_$role"}] $x $y]
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        switch $role {
            tielo { [$inst findITerm L_LO] connect $low }
            tiehi { [$inst findITerm L_HI] connect $high }
            enable {
                [$inst findITerm D] connect $low
                [$inst findITerm RESET_B] connect $high
                [$inst findITerm SCE] connect $scan_en_net
                [$inst findITerm CLK] connect $gated
                [$inst findITerm Q] connect $enable
            }
            gate {
                [$inst findITerm GATE] connect $enable
                [$inst findITerm SCE] connect $scan_en_net
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm GCLK] connect $gated
            }
        }
        if {$role in {tielo tiehi}} { $inst setDoNotTouch 1 }
    }
    foreach flop $flops { [$flop findITerm CLK] connect $gated }
}

set spares [expr {$groups * [llength $spare_cells] / 2}]
puts [format "spares: %d groups of %d cells on a %d x %d grid, %d spares beside %d instances (%.2f%%), %d clock gates" \
    $groups [expr {[llength $spare_cells] / 2}] $columns $rows $spares $cells [expr {100.0 * $spares / $cells}] [dict size $regions]]

# New cells take their supplies from the rules of the power grid
global_connect
