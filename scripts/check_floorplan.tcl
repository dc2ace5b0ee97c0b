# Holds a placed msr_top and the flow's settings to the floorplan and scan targets of the specification.
# Run in OpenROAD: PLACED_DEF and START_DEF (the design right after the scan swap) name the layouts.

set targets {
    start_utilization 0.53
    utilization_tolerance 0.015
    pin_face_keepout 40.0
    side_keepout 20.0
    merge_east_channel 20.0
    macro_gap 20.0
    clock_pin_reach 50.0
    free_corner 200.0
    core_chains 7
    chain_balance 0.05
    top_signal_layer Metal5
    supply_pin_layer TopMetal1
}
set failures {}
set passes 0

proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} { incr ::passes } else { lappend ::failures $message }
}

proc fail_now {message} {
    puts "FAIL $message"
    puts "check_floorplan: could not run"
    exit 1
}

if {[catch {
    source flow/msr_top/setup.tcl
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
} message]} { fail_now "cannot read the flow settings or views: $message" }

# Flow settings
dict with targets {}
check {abs($::start_utilization - $start_utilization) < 1e-6} "flow starting utilization is $::start_utilization, not $start_utilization"
check {$::pin_face_keepout >= $pin_face_keepout} "flow keep-out in front of pin faces is $::pin_face_keepout um"
check {$::side_keepout >= $side_keepout} "flow keep-out beside macros is $::side_keepout um"
check {abs($::macro_gap - $macro_gap) < 1e-6} "flow macro gap is $::macro_gap um"
check {$::clock_pin_from_corner < $clock_pin_reach} "flow puts core_clk $::clock_pin_from_corner um from the corner"
check {$::core_chains == $core_chains} "flow builds $::core_chains core_clk chains"
check {$::chain_balance <= $chain_balance} "flow allows chains to differ by $::chain_balance"
check {[lindex [split $::signal_layers -] end] eq $top_signal_layer && $::top_signal_layer eq $top_signal_layer} \
    "flow routes signals on $::signal_layers"

# The placed design
if {![info exists ::env(PLACED_DEF)] || ![file exists $::env(PLACED_DEF)]} { fail_now "no placed layout (PLACED_DEF)" }
if {[catch {read_def $::env(PLACED_DEF)} message]} { fail_now "cannot read $::env(PLACED_DEF): $message" }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} { expr {double($value) / $::dbu} }
proc name {object} { string map {\\ ""} [$object getName] }

# Starting utilization: the cells right after the scan swap and the macros, over the core.
# That layout has the same core, so only its list of components is read.
if {![info exists ::env(START_DEF)] || ![file exists $::env(START_DEF)]} { fail_now "no layout after the scan swap (START_DEF)" }
set file [open $::env(START_DEF)]
set inside 0
set area 0.0
set components 0
while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> component master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} { close $file; fail_now "$::env(START_DEF) names the unknown cell $master_name" }
        set area [expr {$area + [$master getArea]}]
        incr components
    }
}
close $file
if {!$components} { fail_now "$::env(START_DEF) lists no components" }
set utilization [expr {$area / (double([$core dx]) * [$core dy])}]
check {abs($utilization - $start_utilization) <= $utilization_tolerance} \
    [format "starting utilization is %.1f%%, not %.0f%%" [expr {100 * $utilization}] [expr {100 * $start_utilization}]]
puts [format "starting utilization %.1f%%" [expr {100 * $utilization}]]

# Macros: places and orientations
set by_master {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict lappend by_master [[$inst getMaster] getName] $inst }
}
foreach master [list $hist_master $cand_master $merge_master] count {3 2 1} {
    set found [expr {[dict exists $by_master $master] ? [llength [dict get $by_master $master]] : 0}]
    check {$found == $count} "$found instances of $master, $count expected"
}
proc sorted_by_x {insts} { lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $insts }
set row [um [[[lindex [$block getRows] 0] getSite] getHeight]]
if {[dict exists $by_master $hist_master]} {
    set previous ""
    foreach inst [sorted_by_x [dict get $by_master $hist_master]] {
        set box [$inst getBBox]
        check {[$inst getOrient] eq "R0"} "[name $inst] is [$inst getOrient], history macros are R0 with pins south"
        check {[um [expr {[$core yMax] - [$box yMax]}]] < $row} "[name $inst] is not on the north edge"
        if {$previous eq ""} {
            check {[um [expr {[$box xMin] - [$core xMin]}]] < 1.0} "[name $inst] does not start at the north-west corner"
        } else {
            set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
            check {abs($gap - $macro_gap) < 0.5} "[name $inst] is $gap um from its neighbour, not $macro_gap"
        }
        set previous $inst
    }
    set history_right [[$previous getBBox] xMax]
}
if {[dict exists $by_master $cand_master]} {
    set ordered [sorted_by_x [dict get $by_master $cand_master]]
    foreach inst $ordered {
        check {[$inst getOrient] eq "MX"} "[name $inst] is [$inst getOrient], candidate macros are MX with pins north"
        check {[um [expr {[[$inst getBBox] yMin] - [$core yMin]}]] < $row} "[name $inst] is not on the south edge"
    }
    check {[um [expr {[$core xMax] - [[[lindex $ordered end] getBBox] xMax]}]] < 1.0} "the candidate macros are not flush east"
    if {[llength $ordered] == 2} {
        set gap [um [expr {[[[lindex $ordered 1] getBBox] xMin] - [[[lindex $ordered 0] getBBox] xMax]}]]
        check {abs($gap - $macro_gap) < 0.5} "candidate macros are $gap um apart, not $macro_gap"
    }
}
if {[dict exists $by_master $merge_master]} {
    set inst [lindex [dict get $by_master $merge_master] 0]
    set box [$inst getBBox]
    check {[$inst getOrient] eq "R0"} "[name $inst] is [$inst getOrient], the merge macro is R0"
    set channel [um [expr {[$core xMax] - [$box xMax]}]]
    check {$channel > $merge_east_channel - 0.5} "[name $inst] stands $channel um off the east edge, less than $merge_east_channel"
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0 - ([$core yMin] + [$core yMax]) / 2.0}]
    check {abs([um $middle]) < $row} "[name $inst] is not at mid-height"
}
set corner_x [expr {[$core xMax] - $free_corner * $dbu}]
set corner_y [expr {[$core yMax] - $free_corner * $dbu}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    check {[$box xMax] <= $corner_x || [$box yMax] <= $corner_y} "[name $inst] reaches into the free north-east corner"
}

# Keep-outs: no standard cell in front of a pin face or beside a macro
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set deep [expr {$pin_face_keepout * $dbu}]
    set shallow [expr {$side_keepout * $dbu}]
    set south [expr {[$inst getOrient] eq "R0" ? $deep : $shallow}]
    set north [expr {[$inst getOrient] eq "MX" ? $deep : $shallow}]
    lappend keepouts [list [name $inst] [expr {[$box xMin] - $shallow}] [expr {[$box yMin] - $south}] \
                                        [expr {[$box xMax] + $shallow}] [expr {[$box yMax] + $north}]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout macro x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            incr intruders
            if {$intruders <= 5} { lappend failures "[name $inst] lies in the keep-out of $macro" }
        }
    }
}
check {$intruders == 0} "$intruders cells lie in macro keep-outs"

# Pins: sides, the clock corner, and layers
proc side_of {bterm} {
    set box [$bterm getBBox]
    set die [$::block getDieArea]
    set distances [list north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
                        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
    lindex [lsort -stride 2 -index 1 -integer $distances] 0
}
foreach bterm [$block getBTerms] {
    set port [name $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                check {[[$box getTechLayer] getName] eq $supply_pin_layer} "supply pin $port is on [[$box getTechLayer] getName]"
            }
        }
        continue
    }
    switch -glob $port {
        smp_* { set want west }
        rpl_* - irq { set want east }
        apb_* - {scan_in\[7\]} - {scan_out\[7\]} { set want south }
        default { set want north }
    }
    set side [side_of $bterm]
    check {$side eq $want} "$port is on the $side edge, not the $want"
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            check {$level >= 1 && $level <= [[[[ord::get_db] getTech] findLayer $top_signal_layer] getRoutingLevel]} \
                "$port is on [[$box getTechLayer] getName]"
        }
    }
    if {$want eq "north" && $port ne "core_clk" && [info exists history_right]} {
        check {[[$bterm getBBox] xMin] > $history_right} "$port is not east of the history row"
    }
}
set clock_pin [$block findBTerm core_clk]
set box [$clock_pin getBBox]
set reach [um [expr {hypot([$die xMax] - ([$box xMin] + [$box xMax]) / 2.0, [$die yMax] - ([$box yMin] + [$box yMax]) / 2.0)}]]
check {$reach <= $clock_pin_reach} "core_clk is $reach um from the north-east corner"

# Scan chains, traced from each scan_in port through buffers and the delay cells of hold repair
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[loads_through_buffers [$output getNet]] }
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}
proc ports_through_buffers {net} {
    set found [$net getBTerms]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate4sd[0-9])_} [[[$iterm getInst] getMaster] getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[ports_through_buffers [$output getNet]] }
        }
    }
    return $found
}
proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [name $bterm] }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next [$input getNet] }
            }
        }
        set net $next
    }
    return ""
}
set in_chain {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} { lappend failures "no port scan_in\[$chain\]"; continue }
    set net [$port getNet]
    set flops {}
    set ending ""
    while {$net ne "NULL" && [llength $flops] < 100000} {
        set next ""
        foreach load [loads_through_buffers $net] {
            set master [[[$load getInst] getMaster] getName]
            if {[[$load getMTerm] getName] eq "SCD"} { lappend next [$load getInst] }
            if {$master eq $scan_out_gate && [[[$load getInst] findITerm X] getNet] ne "NULL"} { set ending [$load getInst] }
        }
        if {[llength $next] != 1} break
        set flop [lindex $next 0]
        if {[dict exists $in_chain [name $flop]]} { lappend failures "chain $chain meets [name $flop] twice"; break }
        dict set in_chain [name $flop] $chain
        lappend flops $flop
        set net [[$flop findITerm Q] getNet]
    }
    lappend lengths [llength $flops]
    check {[llength $flops] > 0} "chain $chain holds no flop"
    if {![llength $flops]} continue
    check {$ending ne ""} "chain $chain does not end in a gate"
    if {$ending ne ""} {
        set out_ports [ports_through_buffers [[$ending findITerm X] getNet]]
        set mode_net [[$ending findITerm B] getNet]
        check {[llength $out_ports] == 1 && [name [lindex $out_ports 0]] eq "scan_out\[$chain\]"} "chain $chain does not reach scan_out\[$chain\]"
        set mode_ports {}
        set source $mode_net
        for {set depth 0} {$depth < 16 && $source ne "NULL" && ![llength $mode_ports]} {incr depth} {
            set mode_ports [$source getBTerms]
            if {[llength $mode_ports]} break
            set driver ""
            foreach iterm [$source getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
            if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} break
            set source [[$driver findITerm A] getNet]
        }
        check {[llength $mode_ports] && [name [lindex $mode_ports 0]] eq "scan_mode"} "chain $chain's output gate is not opened by scan_mode"
    }
    set clocks [lsort -unique [lmap flop $flops { clock_port $flop }]]
    set want [expr {$chain < $core_chains ? "core_clk" : "apb_clk"}]
    check {$clocks eq $want} "chain $chain is clocked by $clocks, not $want"
    check {![string match $sync_first_stage [name [lindex $flops end]]]} "chain $chain ends on the synchroniser stage [name [lindex $flops end]]"
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_flop} { incr scan_flops }
    if {[[$inst getMaster] isSequential] && [[$inst getMaster] getName] ni [list $scan_flop $clock_gate_cell]} {
        lappend failures "[name $inst] is a [[$inst getMaster] getName], not a scan flop"
    }
}
check {[dict size $in_chain] == $scan_flops} "[dict size $in_chain] of $scan_flops scan flops are in a chain"
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
if {[llength $core_lengths] == $core_chains && [tcl::mathfunc::max {*}$core_lengths] > 0} {
    set longest [tcl::mathfunc::max {*}$core_lengths]
    set spread [expr {double($longest - [tcl::mathfunc::min {*}$core_lengths]) / $longest}]
    check {$spread <= $chain_balance} [format "core_clk chains differ by %.1f%%" [expr {100 * $spread}]]
}
puts "chains $lengths"

foreach failure $failures { puts "FAIL $failure" }
puts "check_floorplan: $passes passed, [llength $failures] failed"
exit [expr {[llength $failures] > 0}]
