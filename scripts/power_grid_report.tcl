# Power grid of the routed block for the top: straps, supply pins, feed points and static drop
# Run in OpenROAD: DEF names the layout, SPEF its typical parasitics, SOURCES the feed points that
# scripts/power_sources.py wrote, OUT the report; each net's pin voltages go beside it.

proc fail_now {message} {
    puts "FAIL $message"
    puts "power_grid_report: could not run"
    exit 1
}

if {[catch { source flow/msr_top/setup.tcl } message]} { fail_now "cannot read the flow settings: $message" }
foreach name {DEF SPEF SOURCES OUT} {
    if {![info exists ::env($name)]} { fail_now "$name is not set" }
    if {$name ne "OUT" && ![file exists $::env($name)]} { fail_now "no file $::env($name)" }
}
set out $::env(OUT)
set folder [file dirname $out]
set supply 1.20
set lines {}

# Typical corner, as sign-off takes for power
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $cell_lib_typical
foreach lib $macro_libs_typical { read_liberty $lib }
if {[catch {read_def $::env(DEF)} message]} { fail_now "cannot read $::env(DEF): $message" }
set ::clock_tree_built 1
read_sdc $sdc(func)
read_spef $::env(SPEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} { format %.3f [expr {double($value) / $::units}] }

# Straps
# Each stripe and rail of a supply net by layer and direction: its width, how many there are, and
# the distance between neighbours of the same net. Stripes that cross the whole core are counted
# apart from shorter ones, such as those over the SRAMs.
set die [$block getDieArea]
foreach net {VDD VSS} {
    set found {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ni {STRIPE FOLLOWPIN RING}} continue
            set layer [[$box getTechLayer] getName]
            if {[$box getDX] > [$box getDY]} {
                set across horizontal
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                set whole [expr {[$box getDX] > 0.9 * [$die dx]}]
            } else {
                set across vertical
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                set whole [expr {[$box getDY] > 0.9 * [$die dy]}]
            }
            set width [um [expr {min([$box getDX], [$box getDY])}]]
            dict lappend found [list $layer $across $width [expr {$whole ? "whole" : "partial"}]] $centre
        }
    }
    dict for {key centres} $found {
        set centres [lsort -integer -unique $centres]
        set steps {}
        foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] { dict incr steps [expr {$b - $a}] }
        set pitch [lindex [lsort -integer -stride 2 -index 1 -decreasing $steps] 0]
        lappend strap_lines [format "%-10s %-4s %-10s %-7s %5d  width %s um  pitch %s um" [lindex $key 0] $net \
            [lindex $key 1] [lindex $key 3] [llength $centres] [lindex $key 2] [expr {$pitch eq "" ? "-" : [um $pitch]}]]
    }
}
lappend lines "Straps and rails (layer, net, direction, extent, count, width, most common pitch)"
lappend lines {*}[lsort $strap_lines] ""

# Supply pins
lappend lines "Supply pins on TopMetal1 (net, x from, x to, y from, y to, in um)"
set pin_count 0
foreach net {VDD VSS} {
    set boxes {}
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} { fail_now "$net has a pin on [[$box getTechLayer] getName]" }
                lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
    if {![llength $boxes]} { fail_now "$net has no pin" }
    foreach box [lsort -integer -index 0 $boxes] {
        lappend lines [format "%-4s %9s %9s %9s %9s" $net {*}[lmap value $box { um $value }]]
        incr pin_count
    }
}
lappend lines ""

# Feed points
# The top's TopMetal2 straps are assumed to drop onto our pins at these points. Each becomes a
# source of the strap's width (4 um), at the supply's voltage on VDD and at 0 on VSS.
set file [open $::env(SOURCES)]
set text [read $file]
close $file
lappend lines "Feed points (from $::env(SOURCES))"
foreach net {VDD VSS} volts [list $supply 0.0] {
    if {![regexp -line "^sources\\.$net = \\\[(.*)\\\]$" $text -> points]} { fail_now "no feed points for $net in $::env(SOURCES)" }
    set sources [open $folder/$net.sources w]
    set xs {}
    set ys {}
    foreach {match x y} [regexp -all -inline {\["TopMetal1", ([0-9.]+), ([0-9.]+)\]} $points] {
        puts $sources "$x, $y, 4, $volts"
        lappend xs $x
        lappend ys $y
    }
    close $sources
    if {![llength $xs]} { fail_now "no feed point on TopMetal1 for $net" }
    set rows [lsort -real -unique $ys]
    lappend lines [format "%-4s %4d points on %d pins, at y = %s to %s um every %.1f um" $net [llength $xs] \
        [llength [lsort -unique $xs]] [lindex $rows 0] [lindex $rows end] [expr {[lindex $rows 1] - [lindex $rows 0]}]]
}
lappend lines ""

# Rail connections
# Every Metal1 rail should reach the grid at least once a TopMetal1 pitch. For each rail the report gives
# the longest stretch between two of its vias up to the grid, and the stretch from its last via to its end.
set rail_gap_limit $top_strap_pitch
lappend lines "Metal1 rails and their vias to the grid (longest stretch between two vias, and from the last via to a rail's end, in um)"
foreach net {VDD VSS} {
    set rails {}
    set vias {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {[[$via getBottomLayer] getName] eq "Metal1"} {
                    lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            } elseif {[[$box getTechLayer] getName] eq "Metal1" && [$box getWireShapeType] eq "FOLLOWPIN"} {
                lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {![llength $rails]} { fail_now "$net has no Metal1 rail" }
    set between 0
    set between_at ""
    set end 0
    set end_at ""
    set unconnected 0
    set connections 0
    foreach rail $rails {
        lassign $rail x0 y0 x1 y1
        set xs {}
        foreach via $vias {
            lassign $via x y
            if {$y >= $y0 && $y <= $y1 && $x >= $x0 && $x <= $x1} { lappend xs $x }
        }
        set xs [lsort -integer -unique $xs]
        incr connections [llength $xs]
        if {![llength $xs]} {
            incr unconnected
            continue
        }
        foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
            if {$b - $a > $between} {
                set between [expr {$b - $a}]
                set between_at "y = [um [expr {($y0 + $y1) / 2}]] from x = [um $a] to [um $b]"
            }
        }
        foreach stretch [list [expr {[lindex $xs 0] - $x0}] [expr {$x1 - [lindex $xs end]}]] {
            if {$stretch > $end} {
                set end $stretch
                set end_at "y = [um [expr {($y0 + $y1) / 2}]]"
            }
        }
    }
    set state [expr {$unconnected == 0 && [um $between] <= $rail_gap_limit && [um $end] <= $rail_gap_limit ? "PASS" : "FAIL"}]
    lappend lines [format "%-4s %4d rails, %5d vias, %d rails without one; between vias %s (%s); to an end %s (%s); limit %s: %s" \
        $net [llength $rails] $connections $unconnected [um $between] $between_at [um $end] $end_at $rail_gap_limit $state]
    lappend rail_states $state
}
lappend lines "Rail gaps: [expr {"FAIL" in $rail_states ? "FAIL" : "PASS"}]" ""

# Power without activity from a workload: 0.1 toggles a cycle at the inputs, propagated
set_power_activity -input -activity 0.1 -duty 0.5
sta::redirect_string_begin
report_power -digits 4
set power_text [sta::redirect_string_end]
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> total]} { fail_now "no total in report_power" }
lappend lines [format "Power at the typical corner without a workload: %.1f mW" [expr {$total * 1e3}]]

# Static drop
foreach net {VDD VSS} volts [list $supply 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -vsrc $folder/$net.sources -voltage_file $folder/$net.voltage.csv
    set file [open $folder/$net.voltage.csv]
    gets $file
    set worst 0.0
    set sum 0.0
    set count 0
    while {[gets $file line] >= 0} {
        set drop [expr {abs([lindex [split $line ,] end] - $volts)}]
        set worst [expr {max($worst, $drop)}]
        set sum [expr {$sum + $drop}]
        incr count
    }
    close $file
    if {!$count} { fail_now "no pin voltage for $net" }
    lappend lines [format "Static drop on %s: worst %.1f mV (%.2f%% of %.2f V), mean %.1f mV over %d pins" \
        $net [expr {$worst * 1e3}] [expr {$worst / $supply * 100}] $supply [expr {$sum / $count * 1e3}] $count]
}

lappend lines "Both rest on vectorless power, which is well above that of a real workload and bounds the drop from above." \
    "Sign-off's drop check takes the power of the testbench's workload instead, at the same feed points."

set file [open $out w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
puts "power_grid_report: $pin_count supply pins, written to $out"
