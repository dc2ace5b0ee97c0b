# msr_top scan stitching by location after the first global placement

source flow/msr_top/setup.tcl
source flow/lib.tcl

open_stage global

# Flops by clock domain
set core_flops {}
set apb_flops {}
foreach flop [instances_of $scan_flop] {
    set clock [clock_source [$flop findITerm CLK]]
    switch $clock {
        core_clk { lappend core_flops $flop }
        apb_clk { lappend apb_flops $flop }
        default { error "[plain_name $flop] is clocked from '$clock', which no chain serves" }
    }
}

proc entry {flop} { list $flop {*}[location_of [$flop findITerm Q]] }

# Order of one chain: down the west half of its area and back up the east half, in
# serpentine bands, so that both ends lie at the north edge near the test pins.
proc chain_order {flops} {
    set entries [lsort -integer -index 1 [lmap flop $flops { entry $flop }]]
    set half [expr {[llength $entries] / 2}]
    set band [um $::scan_band_height]
    set order {}
    foreach column [list [lrange $entries 0 $half-1] [lrange $entries $half end]] direction {down up} {
        set rows {}
        foreach item $column { dict lappend rows [expr {[lindex $item 2] / $band}] $item }
        set keys [lsort -integer [dict keys $rows]]
        if {$direction eq "down"} { set keys [lreverse $keys] }
        set flip 0
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $rows $key]]
            if {$flip} { set row [lreverse $row] }
            set flip [expr {!$flip}]
            foreach item $row { lappend order [lindex $item 0] }
        }
    }
    return $order
}

# No chain may end on a synchroniser's first stage: its output would be sampled by the tester
# while it may still be settling. Such a tail changes place with the nearest flop before it.
proc settle_tail {order} {
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match $::sync_first_stage [plain_name [lindex $order $index]]]} break
    }
    if {$index < 0} { error "a chain holds only synchroniser first stages" }
    if {$index != $last} {
        set keep [lindex $order $index]
        lset order $index [lindex $order $last]
        lset order $last $keep
    }
    return $order
}

# Chains 0 to 6: core_clk flops in vertical stripes of equal count, west to east
set chains {}
set by_x [lsort -integer -index 1 [lmap flop $core_flops { entry $flop }]]
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$total * $chain / $core_chains}]
    set last [expr {$total * ($chain + 1) / $core_chains - 1}]
    lappend chains [settle_tail [chain_order [lmap item [lrange $by_x $first $last] { lindex $item 0 }]]]
}

# Chain 7: apb_clk flops
lappend chains [settle_tail [chain_order $apb_flops]]

# Stitch
set and_master [[ord::get_db] findMaster $scan_out_gate]
set scan_mode_net [[[block] findBTerm scan_mode] getNet]
set lengths {}
set index 0
foreach order $chains {
    set source [[[block] findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $order {
        set data [$flop findITerm SCD]
        if {[$data getNet] ne "NULL"} { $data disconnect }
        $data connect $source
        set source [[$flop findITerm Q] getNet]
    }

    # The output leaves through an AND with scan_mode, so it is still in functional mode
    set port [[block] findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    set out_net [odb::dbNet_create [block] "scan_out_${index}_gated"]
    $port connect $out_net
    if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
        set tie [[lindex [$old getITerms] 0] getInst]
        if {[[$tie getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
            set old "NULL"
        }
    }
    if {$old ne "NULL"} { $old rename "scan_out_${index}_tied" }
    set gate [odb::dbInst_create [block] $and_master "scan_out_${index}_gate"]
    [$gate findITerm A] connect $source
    [$gate findITerm B] connect $scan_mode_net
    [$gate findITerm X] connect $out_net
    set pin_box [$port getBBox]
    $gate setLocation [expr {min(max([$pin_box xMin], [[[block] getCoreArea] xMin]), [[[block] getCoreArea] xMax] - [um 10])}] \
                      [expr {min(max([$pin_box yMin], [[[block] getCoreArea] yMin]), [[[block] getCoreArea] yMax] - [um 10])}]
    $gate setPlacementStatus PLACED

    lappend lengths [llength $order]
    incr index
}

# Balance of the core_clk chains
set core_lengths [lrange $lengths 0 $core_chains-1]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set spread [expr {double($longest - $shortest) / $longest}]
puts [format "scan: chain lengths %s, core_clk chains within %.2f%%" $lengths [expr {100 * $spread}]]
if {$spread > $chain_balance} { error "core_clk chains are not balanced within [expr {100 * $chain_balance}]%" }
write_report $block_dir/stitch/chains.txt [join [lmap order $chains { join [lmap flop $order { plain_name $flop }] " " }] "\n"]

# Buffer trees on the test controls, which case analysis holds in every mode
foreach port {scan_en scan_mode} {
    set count [buffer_tree [[[block] findBTerm $port] getNet] $scan_buffer 8]
    puts "scan: $count buffers on $port"
}

# New cells take their supplies from the rules of the power grid
global_connect

save_stage stitch
write_verilog [stage_file stitch v]
