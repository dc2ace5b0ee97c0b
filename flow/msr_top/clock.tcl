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

# Core reset
# Placement repair leaves the synchronised core reset as a chain of 40 buffers and inverters to
# the 14,000 reset pins, which misses recovery at 8 ns. Where reset_tree is set, the chain after
# the synchroniser's scan bypass mux is taken out and built again as a tree, with the pins that
# took the reset inverted on a tree of their own behind one inverter.
proc reset_leaves {net parity} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $cell]} {
            lappend leaves [list $iterm $parity]
            continue
        }
        set output [$inst findITerm [expr {[string match *inv* $cell] ? "Y" : "X"}]]
        set next [$output getNet]
        lappend leaves {*}[reset_leaves $next [expr {$parity ^ [string match *inv* $cell]}]]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $next
    }
    return $leaves
}

if {$reset_tree} {
    set net [[[[block] findInst {u_core_reset.second_stage$_DFF_PN0_}] findITerm Q] getNet]
    set reset_root ""
    for {set depth 0} {$depth < 8 && $reset_root eq ""} {incr depth} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_mux2_* $cell]} { set reset_root [[[$iterm getInst] findITerm X] getNet] }
            if {[regexp {^sg13g2_buf_} $cell]} { set net [[[$iterm getInst] findITerm X] getNet] }
            if {[regexp {^sg13g2_inv_} $cell]} { set net [[[$iterm getInst] findITerm Y] getNet] }
        }
    }
    if {$reset_root eq ""} { error "the core reset synchroniser's bypass mux was not found" }
    set plain {}
    set inverted {}
    foreach leaf [reset_leaves $reset_root 0] {
        lassign $leaf iterm parity
        if {$parity} { lappend inverted $iterm } else { lappend plain $iterm }
    }
    foreach iterm $plain { $iterm connect $reset_root }
    set reset_buffers [buffer_tree $reset_root $scan_buffer $tree_fanout]
    if {[llength $inverted]} {
        set inverter [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_inv_4] core_reset_inverter]
        set inverted_net [odb::dbNet_create [block] core_reset_inverted]
        [$inverter findITerm A] connect $reset_root
        [$inverter findITerm Y] connect $inverted_net
        foreach iterm $inverted { $iterm connect $inverted_net }
        lassign [location_of [lindex $inverted 0]] x y
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        incr reset_buffers [buffer_tree $inverted_net $scan_buffer $tree_fanout]
    }
    puts "clock: the core reset drives [llength $plain] pins, and [llength $inverted] inverted, through $reset_buffers buffers"
}

global_connect
detailed_placement

# Tree
# The tree builder works below the trunk: for the build alone core_clk is defined at the tap, so
# the trunk stays as laid and the branches behind clock gates are balanced against the rest.
# Reading the constraints again puts the clock back on its port.
set_dont_touch [get_cells $trunk_buffers]
set_dont_touch [get_nets $trunk_nets]
create_clock -name core_clk -period $core_period [get_pins [lindex $trunk_buffers end]/X]
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $tree_fanout -sink_clustering_max_diameter $tree_cluster_span \
    {*}[tree_options $tree_max_skew]
detailed_placement

# Repair against the built tree
# Port budgets now count from the mean arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# Macro clock schedule
# Where a macro's read data is captured at the end of the cycle in which the macro is clocked and
# its clock-to-output takes nearly all of that cycle, the macro's clock pin is taken off its leaf
# and driven by a buffer of its own from a net higher up its branch, so that it leads the capture
# registers by at least the planned time. The macro's input pins lose as much of their cycle.
proc clock_arrival {pin} { get_property [get_pins $pin] arrival_max_rise }

proc capture_arrival {name} {
    set arrivals {}
    foreach data [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat] {
        set register [get_full_name [get_property $data instance]]
        lappend arrivals [clock_arrival $register/CLK]
    }
    if {![llength $arrivals]} { error "no register captures the read data of $name" }
    tcl::mathfunc::min {*}$arrivals
}

# The one clock gate in front of every register that captures a macro's read data, if there is one
proc capture_gate {name} {
    set gates {}
    foreach data [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat] {
        set register [get_full_name [get_property $data instance]]
        set inst [[block] findInst $register]
        if {$inst eq "NULL"} { set inst [[block] findInst [string map {\[ \\\[ \] \\\]} $register]] }
        set net [[$inst findITerm CLK] getNet]
        set gate ""
        for {set depth 0} {$depth < 8 && $gate eq ""} {incr depth} {
            set driver [net_driver $net]
            if {$driver eq "" || [string match "*dbBTerm*" $driver]} break
            set driver_inst [$driver getInst]
            if {[[$driver_inst getMaster] getName] eq $::clock_gate_cell} { set gate $driver_inst; break }
            set net [[$driver_inst findITerm A] getNet]
        }
        if {$gate eq ""} { return "" }
        if {$gate ni $gates} { lappend gates $gate }
    }
    if {[llength $gates] != 1} { return "" }
    return [lindex $gates 0]
}

# The capture registers are clocked later by about delay ns, by a cell in front of their clock gate,
# since the lead that the skew target leaves grows by as much: routed, they sat 0.12 to 0.15 ns
# before the latest register.
proc delay_capture {name delay} {
    set gate [capture_gate $name]
    if {$gate eq ""} {
        puts "clock: the registers that capture $name are not behind one clock gate, so their clock stays"
        return
    }
    set gate_name [plain_name $gate]
    set gate_clock [$gate findITerm CLK]
    set upstream [$gate_clock getNet]
    set before [capture_arrival $name]
    set cell_delay [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $::capture_delay_cells 0]] ${gate_name}_clock_delay]
    set delay_net [odb::dbNet_create [block] ${gate_name}_clock_delay_net]
    $delay_net setSigType CLOCK
    $gate_clock disconnect
    $gate_clock connect $delay_net
    [$cell_delay findITerm X] connect $delay_net
    [$cell_delay findITerm A] connect $upstream
    lassign [location_of $gate_clock] x y
    $cell_delay setLocation $x $y
    $cell_delay setPlacementStatus PLACED

    set chosen ""
    set error 0.0
    foreach cell $::capture_delay_cells {
        $cell_delay swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set added [expr {[capture_arrival $name] - $before}]
        if {$chosen eq "" || abs($added - $delay) < $error} {
            set chosen $cell
            set error [expr {abs($added - $delay)}]
        }
    }
    $cell_delay swapMaster [[ord::get_db] findMaster $chosen]
    estimate_parasitics -placement
    puts [format "clock: the registers that capture %s move from %.3f to %.3f ns behind %s" \
        $name $before [capture_arrival $name] $chosen]
}

proc lead_macro_clock {inst lead} {
    set name [plain_name $inst]
    set clock_pin [$inst findITerm A_CLK]
    set leaf [$clock_pin getNet]
    set capture [capture_arrival $name]

    # Nets up the branch, each with the arrival at its driver
    set branch {}
    set net $leaf
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "" || [string match "*dbBTerm*" $driver]} break
        set driver_inst [$driver getInst]
        set input [$driver_inst findITerm A]
        if {$input eq "NULL" || [$net getName] in $::trunk_nets} break
        lappend branch [list $net [clock_arrival [plain_name $driver_inst]/[[$driver getMTerm] getName]]]
        set net [$input getNet]
    }

    set master [[ord::get_db] findMaster [lindex $::macro_clock_buffers 0]]
    set buffer [odb::dbInst_create [block] $master ${name}_clock_lead]
    set lead_net [odb::dbNet_create [block] ${name}_clock_lead_net]
    $lead_net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $lead_net
    [$buffer findITerm X] connect $lead_net
    set pin_box [$clock_pin getBBox]
    $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax] - [$master getWidth]) / 2}] \
        [expr {[$pin_box yMin] - [um $::pin_face_keepout] / 2}]
    $buffer setPlacementStatus PLACED

    # Climb one net at a time, and at each try the buffers from strongest to weakest, keeping the
    # net and buffer whose lead comes closest to the planned one without passing it by more than
    # the tolerance, since the lead adds to the skew at every sink
    set input [$buffer findITerm A]
    set best [list [lindex $branch 0 0] [lindex $::macro_clock_buffers 0] -1.0]
    set limit [expr {$lead + $::macro_clock_tolerance}]
    foreach entry [lrange $branch 1 end] {
        $input disconnect
        $input connect [lindex $entry 0]
        set shortest ""
        foreach cell $::macro_clock_buffers {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set this [expr {$capture - [clock_arrival $name/A_CLK]}]
            if {$shortest eq "" || $this < $shortest} { set shortest $this }
            if {$this <= $limit && abs($this - $lead) < abs([lindex $best 2] - $lead)} {
                set best [list [lindex $entry 0] $cell $this]
            }
        }
        if {$shortest > $limit} break
    }
    lassign $best net cell
    $input disconnect
    $input connect $net
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    if {![llength [lmap iterm [$leaf getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]} {
        set old [[net_driver $leaf] getInst]
        odb::dbInst_destroy $old
        odb::dbNet_destroy $leaf
    }
    estimate_parasitics -placement
    set arrival [clock_arrival $name/A_CLK]
    puts [format "clock: %s clocked at %.3f ns by %s, its capture registers from %.3f ns, lead %.3f ns (planned %.3f)" \
        $name $arrival $cell $capture [expr {$capture - $arrival}] $lead]
}

foreach {master lead} $macro_clock_lead {
    foreach inst [instances_of $master] {
        delay_capture [plain_name $inst] $capture_clock_delay
        lead_macro_clock $inst $lead
    }
}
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
