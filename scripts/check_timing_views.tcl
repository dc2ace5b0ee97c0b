# Liberty view of the block against flat timing of the routed layout, at one corner
# Run in OpenROAD, once with SIDE=flat (DEF, SPEF) and once with SIDE=view (LEF, LIB, NETLIST for
# the ports), both with the same SDC. Each run writes TABLE; the view's run also compares it with
# FLAT_TABLE and writes REPORT.

# A figure may differ from the layout's by this much, or by this share of it if that is more
set margin_ns 0.010
set margin_share 0.01

proc fail_now {message} {
    puts "FAIL $message"
    puts "check_timing_views: could not run"
    exit 1
}

if {[catch { source flow/msr_top/setup.tcl } message]} { fail_now "cannot read the flow settings: $message" }
foreach name {CORNER SIDE SDC TABLE} {
    if {![info exists ::env($name)]} { fail_now "$name is not set" }
}
set corner $::env(CORNER)
set side $::env(SIDE)
set needed [dict get {flat {DEF SPEF} view {LEF LIB NETLIST FLAT_TABLE REPORT}} $side]
foreach name [list SDC {*}$needed] {
    if {![info exists ::env($name)]} { fail_now "$name is not set" }
    if {$name ne "REPORT" && ![file exists $::env($name)]} { fail_now "no file $::env($name)" }
}

# The corner alone
switch $corner {
    slow    { set libs [list $cell_lib {*}$macro_libs] }
    typical { set libs [list $cell_lib_typical {*}$macro_libs_typical] }
    fast    { set libs [list $cell_lib_fast {*}$macro_libs_fast] }
    default { fail_now "unknown corner $corner" }
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }

if {$side eq "flat"} {
    if {[catch {read_def $::env(DEF)} message]} { fail_now "cannot read $::env(DEF): $message" }
    read_spef $::env(SPEF)
} else {
    # The view as one cell in a wrapper with the block's ports
    read_lef $::env(LEF)
    if {[catch {read_liberty $::env(LIB)} message]} { fail_now "cannot read $::env(LIB): $message" }
    set file [open $::env(NETLIST)]
    set names {}
    set declarations {}
    while {[gets $file line] >= 0 && ![regexp {^\s*(wire|assign)\M} $line]} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range port]} {
            lappend names $port
            lappend declarations [string trim $line]
        }
    }
    close $file
    if {[llength $names] < 10} { fail_now "no port list in $::env(NETLIST)" }
    set wrapper $::env(TABLE).wrapper.v
    set file [open $wrapper w]
    puts $file "module ${design}_view ([join $names {, }]);"
    foreach line $declarations { puts $file "  $line" }
    puts $file "  $design block ([join [lmap port $names { string cat ".$port\($port\)" }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    if {[catch {link_design ${design}_view} message]} { fail_now "cannot link the view: $message" }
}

set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} { fail_now "cannot read $::env(SDC): $message" }

# Port clocks, as the SDC gives them
set ports {}
foreach port [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} [get_ports *]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output} || [llength [get_clocks -quiet $name]]} continue
    set from [expr {$direction eq "input" ? "-from" : "-to"}]
    set ends [lsearch -all -inline -not -exact [find_timing_paths $from $port -path_delay max -group_path_count 1] NULL]
    if {![llength $ends]} continue
    set property [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]
    set clock [get_property [lindex $ends 0] $property]
    dict set ports $name [list $port $direction [expr {$clock in {"" NULL} ? "" : [get_name $clock]}]]
}
if {[dict size $ports] < 100} { fail_now "only [dict size $ports] timed ports" }

# Each port is timed from the clock pin: port delays of zero, and no uncertainty, which the view
# leaves to its user. A setup figure is then the time that data must arrive before the clock
# edge at the pin, a hold figure how long before it may change (negative), and at an output the
# latest and earliest clock to output. Ports without a clock, the resets, keep their bounds.
set_clock_uncertainty 0 [all_clocks]
dict for {name entry} $ports {
    lassign $entry port direction clock
    if {$clock eq ""} continue
    if {$direction eq "input"} {
        unset_input_delay $port
        set_input_delay 0 -clock $clock $port
    } else {
        unset_output_delay $port
        set_output_delay 0 -clock $clock $port
    }
}
set figures {}
dict for {name entry} $ports {
    lassign $entry port direction clock
    set from [expr {$direction eq "input" ? "-from" : "-to"}]
    # A reset's paths share one group, so each of its endpoints is looked at
    set count [expr {$clock eq "" ? 100 : 1}]
    foreach delay {max min} {
        foreach end [lsearch -all -inline -not -exact [find_timing_paths $from $port -path_delay $delay -group_path_count $count] NULL] {
            set capture [get_property $end endpoint_clock]
            set capture [expr {$capture in {"" NULL} ? "none" : [get_name $capture]}]
            set kind [dict get {input {max setup min hold} output {max late min early}} $direction $delay]
            if {[$end is_path_delay]} { append kind _bound }
            set figure [expr {([$end data_arrival_time] - [$end data_required_time]) * 1e9}]
            if {[$end is_path_delay]} {
                set figure [expr {-$figure}]
            } elseif {$delay eq "max"} {
                set figure [expr {$figure + [get_property [get_clocks $capture] period]}]
            }
            # The worst of several: the latest setup or clock to output, the earliest hold, the least slack
            set key [list $name $kind $capture]
            set later [expr {$delay eq "max" && ![$end is_path_delay]}]
            if {![dict exists $figures $key] || ($figure > [dict get $figures $key]) == $later} { dict set figures $key $figure }
        }
    }
}
set file [open $::env(TABLE) w]
dict for {key figure} $figures { puts $file [format "%s %.5f" $key $figure] }
close $file
if {$side eq "flat"} {
    puts "check_timing_views: $corner, [dict size $figures] figures of the layout in $::env(TABLE)"
    exit 0
}

# Comparison
set file [open $::env(FLAT_TABLE)]
set flat {}
foreach line [split [string trim [read $file]] "\n"] {
    dict set flat [lrange $line 0 2] [lindex $line 3]
}
close $file
if {[dict size $flat] < 100} { fail_now "only [dict size $flat] figures in $::env(FLAT_TABLE)" }
set failures {}
set rows {}
set bounds {}
set worst 0.0
set worst_key ""
set compared 0
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $figures]]] {
    if {[string match *_bound [lindex $key 1]]} {
        set slacks [lmap table [list $flat $figures] {
            if {[dict exists $table $key]} { format "%.3f ns" [dict get $table $key] } else { string cat none }
        }]
        lappend bounds [format "%s: slack %s in the layout, %s in the view" [join $key] {*}$slacks]
        continue
    }
    if {![dict exists $figures $key]} { lappend failures "$corner: [join $key] has no arc in the view"; continue }
    if {![dict exists $flat $key]} { lappend failures "$corner: [join $key] is in the view but not in the layout"; continue }
    set layout [dict get $flat $key]
    set view [dict get $figures $key]
    incr compared
    set difference [expr {$view - $layout}]
    set allowed [expr {max($margin_ns, $margin_share * abs($layout))}]
    lappend rows [format "%-16s %-5s %-8s %9.4f %9.4f %+8.1f %6.1f" {*}$key $layout $view [expr {$difference * 1e3}] [expr {$allowed * 1e3}]]
    if {abs($difference) > abs($worst)} { set worst $difference; set worst_key $key }
    if {abs($difference) > $allowed} {
        lappend failures [format "%s: %s differs by %+.1f ps, over %.1f ps" $corner [join $key] [expr {$difference * 1e3}] [expr {$allowed * 1e3}]]
    }
}
if {$compared < 100} { lappend failures "$corner: only $compared figures compared" }

set file [open $::env(REPORT) w]
puts $file "Liberty view at the $corner corner against flat timing of the routed layout (ns; difference and margin in ps)"
puts $file [format "%-16s %-5s %-8s %9s %9s %8s %6s" port check clock layout view diff margin]
foreach row $rows { puts $file $row }
puts $file "Not compared: delay bounds that leave clock latency out, which the view carries as clocked checks"
foreach row $bounds { puts $file "  $row" }
foreach failure $failures { puts $file "FAIL $failure"; puts "FAIL $failure" }
close $file
puts [format "check_timing_views: %s, %d figures, the worst differs by %+.1f ps (%s), %d over the margin" \
    $corner $compared [expr {$worst * 1e3}] [join $worst_key] [llength $failures]]
exit [expr {[llength $failures] > 0}]
