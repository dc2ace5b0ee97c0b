# Scan swap: every flop becomes its scan twin, with the scan enable on scan_en.
# The swap runs on the odb after the power grid, which it leaves intact.

source flow/msr_top/setup.tcl
source flow/lib.tcl

open_stage power

set db [ord::get_db]
set scan_master [$db findMaster $scan_flop]
set scan_en_net [[[block] findBTerm scan_en] getNet]

# Nothing sequential may be left that the swap misses
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in [list $plain_flop $scan_flop $clock_gate_cell]} continue
    if {[$master isSequential]} { error "[plain_name $inst] is a [$master getName], which has no scan twin" }
}

# Swap
# The scan twin has two more pins, so each flop is made anew under its old name and in its old group.
set swapped 0
foreach inst [instances_of $plain_flop] {
    set name [$inst getName]
    set group [$inst getGroup]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne ""} { lappend pins [[$iterm getMTerm] getName] $net }
    }
    $inst rename "${name}_plain"
    set twin [odb::dbInst_create [block] $scan_master $name]
    foreach {pin net} $pins { [$twin findITerm $pin] connect $net }
    [$twin findITerm SCE] connect $scan_en_net
    if {$group ne "NULL" && $group ne ""} { $group addInst $twin }
    odb::dbInst_destroy $inst
    incr swapped
}

# Clock gates
# Gates that synthesis inferred have their test enable tied low; every gate opens on scan_en.
set ties {}
foreach gate [instances_of $clock_gate_cell] {
    set test_enable [$gate findITerm SCE]
    set old [$test_enable getNet]
    if {$old ne "NULL" && $old ne "" && $old ne $scan_en_net} {
        $test_enable disconnect
        lappend ties $old
    }
    $test_enable connect $scan_en_net
}

# Tie cells left without a load
set removed 0
foreach net [lsort -unique $ties] {
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set tie [[lindex [$net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
    }
}

puts "scan: $swapped flops swapped to $scan_flop, [llength [instances_of $clock_gate_cell]] clock gates on scan_en, $removed tie cells removed"

# The new flops take their supplies from the rules of the power grid
global_connect

save_stage scan
