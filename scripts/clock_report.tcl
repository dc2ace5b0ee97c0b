# core_clk insertion delay and skew at every sink, and port registers against the mean, at three corners
# Run in OpenROAD: DEF names the layout, SPEF its parasitics (placement estimates without it), OUT the report.

set targets {
    insertion_ns 2.7
    skew_ns 0.6
    port_spread_ns 0.2
}
set failures {}
set lines {}

proc fail_now {message} {
    puts "FAIL $message"
    puts "clock_report: could not run"
    exit 1
}

if {[catch {
    source flow/msr_top/setup.tcl
    set typical_lib $cell_lib_typical
} message]} { fail_now "cannot read the flow settings: $message" }
foreach name {DEF OUT} {
    if {![info exists ::env($name)]} { fail_now "$name is not set" }
}
if {![file exists $::env(DEF)]} { fail_now "no layout $::env(DEF)" }

# Views at the slow, typical and fast corners
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
define_corners slow typical fast
read_liberty -corner slow $cell_lib
read_liberty -corner typical $cell_lib_typical
read_liberty -corner fast $cell_lib_fast
foreach slow $macro_libs typical $macro_libs_typical fast $macro_libs_fast {
    read_liberty -corner slow $slow
    read_liberty -corner typical $typical
    read_liberty -corner fast $fast
}
if {[catch {read_def $::env(DEF)} message]} { fail_now "cannot read $::env(DEF): $message" }
set ::clock_tree_built 1
read_sdc $sdc(func)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} { fail_now "no parasitics $::env(SPEF)" }
    foreach corner {slow typical fast} { read_spef -corner $corner $::env(SPEF) }
    set wires "extracted parasitics $::env(SPEF)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set wires "placement estimates"
}

# Sinks
# Every clock pin that core_clk reaches, macros included, but not the clock gates, which are
# part of the tree. Latency is taken midway between the early and late arrival.
set sinks [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins]
set sinks [lmap pin $sinks { if {[get_property [$pin instance] ref_name] eq $clock_gate_cell} continue; set pin }]
if {[llength $sinks] < 1000} { fail_now "only [llength $sinks] core_clk sinks found" }
set is_macro {}
foreach pin $sinks { dict set is_macro $pin [expr {[get_property [$pin instance] ref_name] in $macro_masters}] }

# Port registers: those that a core_clk port reaches or is reached from in one stage
set ports_in [get_ports {smp_valid smp_data[*] smp_tsync rpl_tready}]
set ports_out [get_ports {rpl_tvalid rpl_tdata[*] rpl_tlast irq}]
set port_cells {}
foreach cell [get_fanout -from $ports_in -endpoints_only -only_cells] { dict set port_cells [get_full_name $cell] 1 }
foreach cell [get_fanin -to $ports_out -startpoints_only -only_cells] { dict set port_cells [get_full_name $cell] 1 }

proc latency {pin corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 6 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2.0}
}

dict with targets {}
foreach corner {slow typical fast} {
    set times {}
    set unread 0
    foreach pin $sinks {
        set time [latency $pin $corner]
        if {$time eq ""} { incr unread; continue }
        dict set times $pin $time
    }
    if {$unread} { lappend failures "$corner: $unread sinks have no core_clk arrival" }
    set ranked [lsort -real -stride 2 -index 1 $times]
    lassign [lrange $ranked 0 1] first_pin first
    lassign [lrange $ranked end-1 end] last_pin last
    set skew [expr {$last - $first}]
    set registers [dict filter $times script {pin time} { expr {![dict get $is_macro $pin]} }]
    set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
    set macro_times [dict values [dict filter $times script {pin time} { dict get $is_macro $pin }]]
    set worst_port 0.0
    set worst_port_pin ""
    set port_count 0
    dict for {pin time} $registers {
        if {![dict exists $port_cells [get_full_name [$pin instance]]]} continue
        incr port_count
        if {abs($time - $mean) > abs($worst_port)} { set worst_port [expr {$time - $mean}]; set worst_port_pin $pin }
    }
    lappend lines [format "%-8s sinks %5d  insertion %.3f ns (%s)  earliest %.3f ns (%s)  skew %.3f ns" \
        $corner [dict size $times] $last [get_full_name $last_pin] $first [get_full_name $first_pin] $skew]
    lappend lines [format "%-8s macros %.3f to %.3f ns  registers' mean %.3f ns  %d port registers, the farthest %+.3f ns (%s)" \
        $corner [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times] $mean $port_count $worst_port \
        [expr {$worst_port_pin eq "" ? "none" : [get_full_name $worst_port_pin]}]]
    if {$last > $insertion_ns} { lappend failures [format "%s: insertion delay %.3f ns over %.1f ns" $corner $last $insertion_ns] }
    if {$skew > $skew_ns} { lappend failures [format "%s: skew %.3f ns over %.1f ns" $corner $skew $skew_ns] }
    if {!$port_count} { lappend failures "$corner: no port register found" }
    if {abs($worst_port) > $port_spread_ns} {
        lappend failures [format "%s: port register %s is %+.3f ns from the mean, over %.1f ns" $corner [get_full_name $worst_port_pin] $worst_port $port_spread_ns]
    }
}

set file [open $::env(OUT) w]
puts $file "core_clk at its sinks, on $wires"
foreach line $lines { puts $file $line; puts $line }
foreach failure $failures { puts $file "FAIL $failure"; puts "FAIL $failure" }
close $file
puts "clock_report: [expr {9 - [llength $failures]}] passed, [llength $failures] failed"
exit [expr {[llength $failures] > 0}]
