# Procs shared by the stage scripts

# What the place and route tool adds to OpenROAD's commands
source tools/layout_hooks.tcl

proc read_timing_views {} {
    read_liberty $::cell_lib
    foreach lib $::macro_libs { read_liberty $lib }
}

proc stage_file {stage suffix} { string cat $::block_dir/$stage/$::design.$stage.$suffix }

proc open_stage {stage} {
    read_timing_views
    read_db [stage_file $stage odb]
}

# The database for the next stage, and DEF for the open tools and sign-off
proc save_stage {stage} {
    write_db [stage_file $stage odb]
    write_def [stage_file $stage def]
    close [open $::block_dir/$stage/$stage.done w]
}

proc read_constraints {mode} {
    read_sdc $::sdc($mode)
}

proc set_wire_parasitics {} {
    source $::platform/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::signal_layers
}

proc block {} { ord::get_db_block }

proc dbu {} { [block] getDbUnitsPerMicron }

proc um {value} { expr {int(round($value * [dbu]))} }

proc to_um {value} { expr {double($value) / [dbu]} }

# Instance names without the escapes of the netlist
proc plain_name {inst} { string map {\\ ""} [$inst getName] }

proc instances_of {master_name} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    lsort -command {apply {{a b} { string compare [plain_name $a] [plain_name $b] }}} $found
}

proc macros {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

# Keep-out of a macro: deep in front of its pin face, shallow elsewhere. In R0 the pins face
# south, in MX north.
proc keepout_box {inst} {
    set box [$inst getBBox]
    set deep [um $::pin_face_keepout]
    set shallow [um $::side_keepout]
    set south $shallow
    set north $shallow
    switch [$inst getOrient] {
        R0 { set south $deep }
        MX { set north $deep }
        default { error "macro [plain_name $inst] has orientation [$inst getOrient], only R0 and MX are allowed" }
    }
    list [expr {[$box xMin] - $shallow}] [expr {[$box yMin] - $south}] \
         [expr {[$box xMax] + $shallow}] [expr {[$box yMax] + $north}]
}

# Driver of a net: an instance terminal or a port
proc net_driver {net} {
    if {$net eq "NULL" || $net eq ""} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return ""
}

# Clock port that reaches a clock pin through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        if {[string match "*dbBTerm*" $driver]} { return [$driver getName] }
        set inst [$driver getInst]
        set next ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next [$input getNet] }
        }
        set net $next
    }
    return ""
}

proc write_report {path text} {
    set file [open $path w]
    puts $file $text
    close $file
}

proc location_of {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits {item x y} entries by location into groups of at most size, halving along the longer side
proc split_by_location {entries size} {
    if {[llength $entries] <= $size} { return [list $entries] }
    set xs [lmap entry $entries { lindex $entry 1 }]
    set ys [lmap entry $entries { lindex $entry 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $entries]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_location [lrange $sorted 0 $half-1] $size] [split_by_location [lrange $sorted $half end] $size]
}

# Buffer tree on a net that timing repair leaves alone, such as one held by case analysis
proc buffer_tree {net cell fanout} {
    set master [[ord::get_db] findMaster $cell]
    set entries {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend entries [list $iterm {*}[location_of $iterm]] }
    }
    set count 0
    set base [string map {\\ "" \[ _ \] ""} [$net getName]]
    while {[llength $entries] > $fanout} {
        set next {}
        foreach group [split_by_location $entries $fanout] {
            set xs [lmap entry $group { lindex $entry 1 }]
            set ys [lmap entry $group { lindex $entry 2 }]
            set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
            set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
            set buffer [odb::dbInst_create [block] $master ${base}_tree_$count]
            set branch [odb::dbNet_create [block] ${base}_tree_net_$count]
            incr count
            foreach entry $group {
                set iterm [lindex $entry 0]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm X] connect $branch
            [$buffer findITerm A] connect $net
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] $x $y]
        }
        set entries $next
    }
    return $count
}

# Slow and fast corners loaded together, for hold repair after the tree
proc open_stage_corners {stage} {
    define_corners slow fast
    read_liberty -corner slow $::cell_lib
    foreach lib $::macro_libs { read_liberty -corner slow $lib }
    read_liberty -corner fast $::cell_lib_fast
    foreach lib $::macro_libs_fast { read_liberty -corner fast $lib }
    read_db [stage_file $stage odb]
}
