# msr_top checks on the first placement with its scan chains: constraints, macros and supply pins

source flow/msr_top/setup.tcl
source flow/lib.tcl

set mode $::env(MODE)
set out $block_dir/verify
open_stage stitch
read_constraints $mode
set_wire_parasitics
set failures {}

# Constraints
# Every endpoint is timed and every register is clocked. Only the reset ports, which a delay
# bound covers, go without an input delay.
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock > $out/setup_$mode.txt
check_setup -verbose -no_input_delay -no_output_delay > $out/ports_$mode.txt
set file [open $out/setup_$mode.txt]
set text [read $file]
close $file
if {[regexp {Warning} $text]} { lappend failures "check_setup in $mode: [string trim $text]" }
set file [open $out/ports_$mode.txt]
set listed {}
foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning*" $line]} continue
    lappend listed $line
}
close $file
foreach port $listed {
    if {$port ni {core_rst_n apb_rst_n}} { lappend failures "port $port has no delay in $mode" }
}

# Macros
# Each lies in the core on the manufacturing grid, in R0 or MX, fixed, and clear of the others.
set grid [um 0.005]
set core [[block] getCoreArea]
set all [macros]
if {[llength $all] != 6} { lappend failures "[llength $all] macros found, 6 expected" }
foreach macro $all {
    set name [plain_name $macro]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "$name is not fixed ([$macro getPlacementStatus])" }
    if {[$macro getOrient] ni {R0 MX}} { lappend failures "$name has orientation [$macro getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    lassign [$macro getLocation] x y
    if {$x % $grid || $y % $grid} { lappend failures "$name is off the manufacturing grid" }
    foreach other $all {
        if {$other eq $macro} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend failures "$name overlaps [plain_name $other]"
        }
    }
}

# Supply pins
# Every supply pin of every cell and macro is on VDD or VSS, and each net's grid is connected.
set open_pins 0
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
            incr open_pins
            if {$open_pins <= 10} { lappend failures "supply pin [plain_name $inst]/[[$iterm getMTerm] getName] is not on a supply net" }
        }
    }
}
if {$open_pins > 10} { lappend failures "[expr {$open_pins - 10}] more supply pins are not on a supply net" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $out/grid_$net.rpt} message]} {
        lappend failures "the $net grid is not connected: $message"
    }
}

write_report $out/failures_$mode.txt [join $failures "\n"]
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    error "[llength $failures] checks failed in $mode"
}
puts "verify: constraints, macros and supply pins pass in $mode"
close [open $out/$mode.done w]
