# Share of flops behind a clock gate in a layout, against the specification's 75%
# Run in OpenROAD: DEF names the layout, OUT the report.

set target 0.75
set failures {}

proc fail_now {message} {
    puts "FAIL $message"
    puts "gated_share: could not run"
    exit 1
}

if {[catch { source flow/msr_top/setup.tcl } message]} { fail_now "cannot read the flow settings: $message" }
foreach name {DEF OUT} {
    if {![info exists ::env($name)]} { fail_now "$name is not set" }
}
if {![file exists $::env(DEF)]} { fail_now "no layout $::env(DEF)" }
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
if {[catch {read_def $::env(DEF)} message]} { fail_now "cannot read $::env(DEF): $message" }
set block [ord::get_db_block]

# Walk from a flop's clock pin back through the tree's buffers and inverters to a clock gate or
# a port. Anything else on the way is an error, since the tree holds nothing else.
proc clock_origin {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "NULL"} { return "open" }
        foreach bterm [$net getBTerms] { return "port [$bterm getName]" }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst] } }
        if {$driver eq ""} { return "undriven" }
        set cell [[$driver getMaster] getName]
        if {$cell eq $::clock_gate_cell} { return "gate" }
        if {![regexp {^sg13g2_(buf|inv)_} $cell]} { return "cell $cell" }
        set net [[$driver findITerm A] getNet]
    }
    return "loop"
}

set flops 0
set gated 0
set by_origin {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop} continue
    incr flops
    set origin [clock_origin [$inst findITerm CLK]]
    dict incr by_origin $origin
    if {$origin eq "gate"} { incr gated }
}
if {!$flops} { fail_now "no $scan_flop in $::env(DEF)" }
dict for {origin count} $by_origin {
    if {$origin ne "gate" && ![string match "port *" $origin]} { lappend failures "$count flops are clocked from $origin" }
}
set share [expr {double($gated) / $flops}]
if {$share < $target} {
    lappend failures [format "%.1f%% of the flops are behind a clock gate, under %.0f%%" [expr {100 * $share}] [expr {100 * $target}]]
}

set file [open $::env(OUT) w]
set line [format "flops behind a clock gate: %d of %d (%.1f%%), target %.0f%%" $gated $flops [expr {100 * $share}] [expr {100 * $target}]]
puts $file $line
puts $line
dict for {origin count} $by_origin { puts $file "  clocked from $origin: $count" }
foreach failure $failures { puts $file "FAIL $failure"; puts "FAIL $failure" }
close $file
puts "gated_share: [expr {[llength $failures] ? 0 : 1}] passed, [llength $failures] failed"
exit [expr {[llength $failures] > 0}]
