# Worst path to each endpoint of a stage's database, timed with another clock's constraints

source flow/msr_top/setup.tcl
source flow/lib.tcl

read_timing_views
read_db $::env(STAGE_DB)
if {[info exists ::env(SPEF)] || [info exists ::env(PROPAGATED)]} { set ::clock_tree_built 1 }
read_sdc $::env(CLASS_SDC)
set_wire_parasitics
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# One row an endpoint, down to the slack given
set file [open $::env(OUT) w]
puts $file "start,end,start_clock,end_clock,slack_ns,cells"
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $::env(SLACK_MAX)] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set cells 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} { incr cells }
    }
    puts $file [format "%s,%s,%s,%s,%.4f,%d" [get_full_name $start] [get_full_name $end] \
        [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] \
        [get_property $path slack] $cells]
}
close $file
