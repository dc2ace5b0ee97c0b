# core_clk insertion delay and skew at every sink, and port registers against the mean, at three corners
# Run in OpenROAD: DEF names the layout, SPEF its parasitics (one file, or the slow, typical and fast
# ones in that order; placement estimates without it), OUT the report. SINKS, if set, takes each
# sink's latency at every corner.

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
    set files $::env(SPEF)
    if {[llength $files] == 1} { set files [lrepeat 3 $files] }
    if {[llength $files] != 3} { fail_now "SPEF names [llength $files] files, one or three expected" }
    foreach corner {slow typical fast} file $files {
        if {![file exists $file]} { fail_now "no parasitics $file" }
        read_spef -corner $corner $file
    }
    set wires "extracted parasitics [lindex $files 0]"
    if {[llength [lsort -unique $files]] > 1} {
        set wires "extracted parasitics: [join [lmap corner {slow typical fast} file $files { string cat "$corner $file" }] {, }]"
    }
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

proc latency {pin corner {clock core_clk}} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 6 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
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
    dict set corner_times $corner $times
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

# apb_clk
# Its tree from the port, level by level, and the latency at its sinks. No SRAM and no target of
# the specification is on this clock, so these lines are figures only.
set apb_sinks [all_registers -clock apb_clk -rise_clock apb_clk -edge_triggered -clock_pins]
set apb_sinks [lmap pin $apb_sinks { if {[get_property [$pin instance] ref_name] eq $clock_gate_cell} continue; set pin }]
if {[llength $apb_sinks] < 10} { fail_now "only [llength $apb_sinks] apb_clk sinks found" }
set level 0
set nets [get_nets apb_clk]
while {[llength $nets]} {
    incr level
    set next {}
    set cells {}
    foreach net $nets {
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set cell [$load instance]
            set outputs [get_pins -of_objects $cell -filter "direction == output"]
            if {![llength $outputs] || ![sta::is_clock [lindex $outputs 0]]} continue
            dict incr cells [get_property $cell ref_name]
            lappend next [get_nets -of_objects [lindex $outputs 0]]
        }
    }
    if {[llength $next]} {
        lappend lines [format "apb_clk  tree level %d: %s" $level [join [lmap {cell count} $cells { string cat "$count $cell" }] ", "]]
    }
    set nets $next
}
foreach corner {slow typical fast} {
    set times [lmap pin $apb_sinks { latency $pin $corner apb_clk }]
    if {"" in $times} { fail_now "$corner: an apb_clk sink has no arrival" }
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    lappend lines [format "%-8s apb_clk sinks %4d  insertion %.3f ns  earliest %.3f ns  skew %.3f ns  mean %.3f ns" \
        $corner [llength $times] $last $first [expr {$last - $first}] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# Every core_clk sink at each corner
if {[info exists ::env(SINKS)] && $::env(SINKS) ne ""} {
    set file [open $::env(SINKS) w]
    puts $file [format "%-7s %-8s %-8s %-8s %s" kind slow typical fast sink]
    foreach pin [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} $sinks] {
        set row [lmap corner {slow typical fast} {
            if {![dict exists $corner_times $corner $pin]} { string cat - } else { format %.3f [dict get $corner_times $corner $pin] }
        }]
        puts $file [format "%-7s %-8s %-8s %-8s %s" [expr {[dict get $is_macro $pin] ? "macro" : "flop"}] {*}$row [get_full_name $pin]]
    }
    close $file
}

set file [open $::env(OUT) w]
puts $file "core_clk at its sinks, on $wires"
foreach line $lines { puts $file $line; puts $line }
foreach failure $failures { puts $file "FAIL $failure"; puts "FAIL $failure" }
close $file
puts "clock_report: [expr {9 - [llength $failures]}] passed, [llength $failures] failed"
exit [expr {[llength $failures] > 0}]
