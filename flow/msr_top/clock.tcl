# msr_top clock tree: the core_clk trunk, the tree builder below it, and repair against the built tree

source flow/msr_top/setup.tcl
source flow/lib.tcl

open_stage_corners place
read_constraints func
set_wire_parasitics
set_dont_use $flow_dont_use

# Leaves of core_clk
# The trunk ends at the middle of the registers and macros that core_clk reaches, those behind
# clock gates counted at their own places, so the tree below it has the same reach every way.
set port_net [[[block] findBTerm core_clk] getNet]
set loads [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
set leaves 0
set sum_x 0.0
set sum_y 0.0
foreach iterm $loads {
    set inst [$iterm getInst]
    set found [list $iterm]
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
        set found [lmap load [[[$inst findITerm GCLK] getNet] getITerms] { if {[$load isInputSignal]} { set load } else continue }]
    }
    foreach leaf $found {
        lassign [location_of $leaf] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr leaves
    }
}
set tap_x [expr {$sum_x / $leaves}]
set tap_y [expr {$sum_y / $leaves}]
puts [format "clock: %d core_clk leaves, their middle at (%.1f, %.1f) um" $leaves [to_um $tap_x] [to_um $tap_y]]

# Trunk
# Repeaters stand on the straight line from the pin to the tap, one every trunk_step um of
# Manhattan length. The trunk's nets keep to Metal4 and Metal5 at double width and spacing,
# which halves their resistance and coupling.
set pin_box [[[block] findBTerm core_clk] getBBox]
set core [[block] getCoreArea]
set start_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set start_y [expr {[$core yMax] - [um 4]}]
set length [to_um [expr {abs($start_x - $tap_x) + abs($start_y - $tap_y)}]]
set stages [expr {max(2, int(ceil($length / $trunk_step)) + 1)}]
set master [[ord::get_db] findMaster $trunk_cell]
set ndr_layers [string map {- :} $trunk_layers]
create_ndr -name clock_trunk -width [list $ndr_layers *2] -spacing [list $ndr_layers *2]

set driven $port_net
set trunk_buffers {}
set trunk_nets {}
foreach iterm $loads { $iterm disconnect }
for {set index 0} {$index < $stages} {incr index} {
    set share [expr {double($index) / ($stages - 1)}]
    set x [expr {round($start_x + $share * ($tap_x - $start_x))}]
    set y [expr {round($start_y + $share * ($tap_y - $start_y))}]
    set buffer [odb::dbInst_create [block] $master clock_trunk_$index]
    [$buffer findITerm A] connect $driven
    set name [expr {$index == $stages - 1 ? "clock_tap" : "clock_trunk_net_$index"}]
    set driven [odb::dbNet_create [block] $name]
    $driven setSigType CLOCK
    [$buffer findITerm X] connect $driven
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend trunk_buffers clock_trunk_$index
    if {$name ne "clock_tap"} { lappend trunk_nets $name }
}
foreach iterm $loads { $iterm connect $driven }
keep_to_layers $trunk_nets $trunk_layers
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net $net }
puts [format "clock: trunk of %d buffers over %.0f um" $stages $length]

# scan_en
# Shift moves every scan flop on scan_en, but functional timing holds it at 0, so repair treats
# it as any slow net: timing-driven placement left it as a chain of 30 buffers and inverters.
# That chain is taken out and a tree of at most tree_fanout loads a driver is built in its place.
proc enable_leaves {net parity} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $cell]} {
            if {$parity} { error "scan_en reaches [plain_name $inst] inverted" }
            lappend leaves $iterm
            continue
        }
        set output [$inst findITerm [expr {[string match *inv* $cell] ? "Y" : "X"}]]
        set next [$output getNet]
        lappend leaves {*}[enable_leaves $next [expr {$parity ^ [string match *inv* $cell]}]]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $next
    }
    return $leaves
}
set enable_net [[[block] findBTerm scan_en] getNet]
set enable_loads [enable_leaves $enable_net 0]
foreach iterm $enable_loads { $iterm connect $enable_net }
set enable_buffers [buffer_tree $enable_net $scan_buffer $tree_fanout]
puts "clock: scan_en drives [llength $enable_loads] pins through $enable_buffers buffers"

global_connect
detailed_placement

# Tree
# The tree builder works below the trunk: for the build alone core_clk is defined at the tap, so
# the trunk stays as laid and the branches behind clock gates are balanced against the rest.
# Reading the constraints again puts the clock back on its port.
set_dont_touch [get_cells $trunk_buffers]
set_dont_touch [get_nets $trunk_nets]
create_clock -name core_clk -period 10.0 [get_pins [lindex $trunk_buffers end]/X]
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $tree_fanout -sink_clustering_max_diameter $tree_cluster_span \
    {*}[tree_options $tree_max_skew]
detailed_placement

# Repair against the built tree
# Port budgets now count from the mean arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design
detailed_placement
check_placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

global_connect
save_stage clock
