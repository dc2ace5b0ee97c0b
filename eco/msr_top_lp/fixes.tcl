# msr_top ECO of release 1.5: the fixes of review findings FR-1 and FR-2, wired from spare cells
#
# The routed database of release 1.3 is changed in metal only. Each fix reads nets that the netlist
# already has, found below by their registers, and new logic comes from the spare groups nearest to it.
# No cell is added, removed, moved or resized.

source flow/msr_top/setup.tcl
source flow/lib.tcl

define_corners slow fast
read_liberty -corner slow $cell_lib
foreach lib $macro_libs { read_liberty -corner slow $lib }
read_liberty -corner fast $cell_lib_fast
foreach lib $macro_libs_fast { read_liberty -corner fast $lib }
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints func
set_wire_parasitics
set out $block_dir/final
file mkdir $out

source eco/msr_top_lp/nets.tcl

# Spare groups
# Every group holds one of each spare gate beside its two ties, all named spare_COLUMN_ROW_ROLE.
set groups {}
foreach inst [[block] getInsts] {
    if {[regexp {^spare_([0-9]+)_([0-9]+)_(nand2|nor2|inv|buf|mux2|a21oi|tielo|tiehi)$} [plain_name $inst] -> column row role]} {
        dict set groups spare_${column}_$row $role $inst
    }
}
if {[dict size $groups] == 0} { error "the start database has no spare groups" }

proc group_distance {group x y} {
    lassign [location_of [[dict get $::groups $group nand2] findITerm Y]] gx gy
    expr {abs($gx - $x) + abs($gy - $y)}
}

proc nearest_groups {x y} {
    lsort -command [list apply {{x y a b} { expr {[group_distance $a $x $y] - [group_distance $b $x $y]} }} $x $y] [dict keys $::groups]
}

proc centre_of {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [location_of $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# Rewiring
set used {}
proc take_spare {group role purpose} {
    set inst [dict get $::groups $group $role]
    $inst setDoNotTouch 0
    foreach tie {tielo tiehi} { [dict get $::groups $group $tie] setDoNotTouch 0 }
    dict set ::taken $group $role 1
    lappend ::used [list $inst $group $purpose]
    return $inst
}

proc free_in {group roles} {
    foreach role $roles {
        if {[dict exists $::taken $group $role]} { return 0 }
    }
    return 1
}

proc group_high {group} { [[dict get $::groups $group tiehi] findITerm L_HI] getNet }

set taken {}
global_route -start_incremental

# FR-2 from one NAND
lassign [location_of [$way0_gate findITerm Y]] x y
set group [lindex [nearest_groups $x $y] 0]
set nand [take_spare $group nand2 "FR-2 way 0 free test"]
set way0_net [new_net eco_way0_kept]
connect_pin $nand A $valid1
connect_pin $nand B $sent0
connect_pin $nand Y $way0_net
connect_pin $way0_gate $way0_pin $way0_net

# FR-1: an OR for each entry, from a mux, a NOR and inverter, or an AOI and NAND, in the nearest group that
# still has one of them
foreach item $entries {
    lassign $item slicer entry valid next_net hit
    set name "eco_valid_next_${slicer}_$entry"
    set d_pin [$valid findITerm D]
    lassign [centre_of [list $d_pin [net_driver $next_net] [net_driver $hit]]] x y
    set placed 0
    foreach group [nearest_groups $x $y] {
        if {[free_in $group mux2]} {
            set or_net [new_net $name]
            set mux [take_spare $group mux2 "FR-1 slicer $slicer entry $entry"]
            connect_pin $mux A0 $next_net
            connect_pin $mux A1 [group_high $group]
            connect_pin $mux S $hit
            connect_pin $mux X $or_net
        } elseif {[free_in $group {nor2 inv}]} {
            set or_net [new_net $name]
            set inner [new_net "${name}_n"]
            set nor [take_spare $group nor2 "FR-1 slicer $slicer entry $entry"]
            set inv [take_spare $group inv "FR-1 slicer $slicer entry $entry"]
            connect_pin $nor A $next_net
            connect_pin $nor B $hit
            connect_pin $nor Y $inner
            connect_pin $inv A $inner
            connect_pin $inv Y $or_net
        } elseif {[free_in $group {a21oi nand2}]} {
            set or_net [new_net $name]
            set inner [new_net "${name}_n"]
            set aoi [take_spare $group a21oi "FR-1 slicer $slicer entry $entry"]
            set nand [take_spare $group nand2 "FR-1 slicer $slicer entry $entry"]
            connect_pin $aoi A1 $next_net
            connect_pin $aoi A2 [group_high $group]
            connect_pin $aoi B1 $hit
            connect_pin $aoi Y $inner
            connect_pin $nand A $inner
            connect_pin $nand B [group_high $group]
            connect_pin $nand Y $or_net
        } else {
            continue
        }
        connect_pin $valid D $or_net
        set placed 1
        break
    }
    if {!$placed} { error "no spare group has an OR left for slicer $slicer entry $entry" }
}

# Changed nets lose their wiring and are routed again
set rerouted [lsort -unique $touched]
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $used] spare cells used, [llength $rerouted] nets routed again"

# Release 1.3's global route was accepted with overflow, but this session does not allow it: the
# incremental route of the changed nets stops on any overflow that it leaves.
# The report also holds the markers that release 1.3's route left, which must name none of these nets.
global_route -end_incremental -congestion_report_file $out/congestion.rpt
set changed_names [lmap net $rerouted { $net getName }]
set markers 0
set on_changed 0
if {[file exists $out/congestion.rpt]} {
    set file [open $out/congestion.rpt]
    foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $file]] {
        incr markers
        foreach {source name} [regexp -all -inline {net:(\S+)} $sources] {
            if {$name in $changed_names} { incr on_changed; break }
        }
    }
    close $file
}
puts "eco: global route of the changed nets, $on_changed congestion markers on them, $markers in the report"

detailed_route -output_drc $out/violations.rpt -verbose 1 {*}[metal_only_route_options] {*}[route_options $route_time_limit]
set file [open $out/violations.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
puts "detailed route: $violations violations"
check_antennas -report_file $out/antennas.rpt

write_db [stage_file final odb]
write_def [stage_file final def]
write_verilog -remove_cells $fill_cells [stage_file final v]

# Extracted timing at the slow and fast corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [stage_file final spef]
read_spef [stage_file final spef]
report_checks -path_delay max -group_path_count 10 -format end -scene slow > $out/setup_endpoints.txt
report_checks -path_delay max -fields {fanout capacitance slew} -digits 3 -scene slow > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format end -scene fast > $out/hold_endpoints.txt
report_checks -path_delay min -fields {fanout capacitance slew} -digits 3 -scene fast > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

proc figure {command} {
    with_output_to_variable text { {*}$command -digits 3 }
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} { error "no figure in '$text'" }
    return $value
}

proc path_slack {pin delay scene} {
    with_output_to_variable text { report_checks -through [get_pins $pin] -path_delay $delay -scene $scene -digits 3 }
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> value]} { error "no path through $pin at $scene" }
    return $value
}

# Spares used, the length of each new or changed net, and the slack through each spare output
set file [open $out/eco_summary.txt w]
foreach item $used {
    lassign $item inst group purpose
    set output [expr {[[$inst getMaster] getName] eq "sg13g2_mux2_1" ? "X" : "Y"}]
    set pin "[plain_name $inst]/$output"
    lassign [location_of [$inst findITerm $output]] x y
    puts $file [format "spare %s %s group %s at (%.1f, %.1f) um, %s, setup slack %s ns (slow), hold slack %s ns (fast)" \
        [plain_name $inst] [[$inst getMaster] getName] $group [to_um $x] [to_um $y] $purpose \
        [path_slack $pin max slow] [path_slack $pin min fast]]
}
foreach net $rerouted {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [to_um [$wire getLength]]}]
    puts $file [format "net %s %.1f um" [net_name $net] $length]
}
puts $file "router violations $violations"
close $file

set file [open $out/spares_used.txt w]
puts $file "# Spare cells that the ECO of release 1.5 uses, as eco/msr_top_lp/fixes.tcl picks them"
foreach name [lsort -unique [lmap item $used { plain_name [lindex $item 0] }]] { puts $file $name }
close $file

set area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getName] ni $fill_cells} { set area [expr {$area + [$master getArea] / double([dbu] * [dbu])}] }
}
set summary [format "setup slack %.3f ns\ntotal negative slack %.3f ns\nhold slack %.3f ns\ncell area %.0f um2" \
    [figure {report_worst_slack -max}] [figure {report_tns -max}] [figure {report_worst_slack -min}] $area]
write_report $out/summary.txt $summary
puts $summary

read_constraints shift
write_sdf -scene fast [stage_file final sdf]
close [open $out/final.done w]
