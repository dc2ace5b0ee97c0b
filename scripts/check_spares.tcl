# Spare cells of a routed msr_top, by type and position, held to the flow's settings.
# Run in OpenROAD: DEF names the layout, OUT the table of spares.

set failures {}

proc fail_now {message} {
    puts "FAIL $message"
    puts "check_spares: could not run"
    exit 1
}

if {[catch { source flow/msr_top/setup.tcl } message]} { fail_now "cannot read the flow settings: $message" }
if {![info exists spare_cells]} { fail_now "the flow settings define no spare cells" }
foreach name {DEF OUT} {
    if {![info exists ::env($name)]} { fail_now "$name is not set" }
}
if {![file exists $::env(DEF)]} { fail_now "no layout $::env(DEF)" }
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
if {[catch {read_def $::env(DEF)} message]} { fail_now "cannot read $::env(DEF): $message" }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc name {object} { string map {\\ ""} [$object getName] }
proc cell_of {inst} { [$inst getMaster] getName }
proc pin_of {iterm} { [$iterm getMTerm] getName }
proc is_port {object} { string match "*dbBTerm*" $object }
proc describe {object} { expr {[is_port $object] ? "port [name $object]" : "[name [$object getInst]]/[pin_of $object]"} }
proc is_inverter {inst} { regexp {^sg13g2_inv_[0-9]+$} [cell_of $inst] }
proc is_repeater {inst} {
    expr {![string match spare_* [name $inst]] && ([regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1)$} [cell_of $inst]] || [is_inverter $inst])}
}
proc output_of {inst} { [$inst findITerm [expr {[is_inverter $inst] ? "Y" : "X"}]] getNet }

# Source of a pin through the buffers, delay cells and inverter pairs that repair inserts: a driving
# pin or a port, with the number of inversions on the way, or "" when undriven
proc source_of {iterm} {
    set net [$iterm getNet]
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [list $bterm $inversions] } }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq "" || ![is_repeater [$driver getInst]]} { return [list $driver $inversions] }
        incr inversions [is_inverter [$driver getInst]]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Loads of a net through the same cells: input pins and ports, each with its inversions
proc loads_of {net {inversions 0}} {
    if {$net eq "NULL"} { return {} }
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} { lappend found [list $bterm $inversions] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend found {*}[loads_of [output_of $inst] [expr {$inversions + [is_inverter $inst]}]]
        } else {
            lappend found [list $iterm $inversions]
        }
    }
    return $found
}

# A pin must be driven, through those cells at most and not inverted, by what the test accepts
proc require_source {iterm test} {
    lassign [source_of $iterm] source inversions
    if {$source eq "" || $inversions % 2 || ![apply [list source $test] $source]} {
        set what [expr {$source eq "" ? "nothing" : [describe $source]}]
        if {$source ne "" && $inversions % 2} { append what " inverted" }
        lappend ::failures "[describe $iterm] comes from $what"
    }
}

proc is_tie {source level} {
    set cell [dict get [list low $::tie_low_cell high $::tie_high_cell] $level]
    expr {![is_port $source] && [string match spare_* [name [$source getInst]]] && [cell_of [$source getInst]] eq $cell}
}
proc is_port_named {source pattern} { expr {[is_port $source] && [string match $pattern [name $source]]} }
proc is_pin {source inst_pattern pin} {
    expr {![is_port $source] && [regexp $inst_pattern [name [$source getInst]]] && [pin_of $source] eq $pin}
}

# Scan flop of a spare group or gate: D tied low, RESET_B tied high, on scan_en, clocked by the gate
# given, and in a chain, with nothing else on its output but what is allowed
proc check_flop {flop gate_pattern also} {
    require_source [$flop findITerm D] { is_tie $source low }
    require_source [$flop findITerm RESET_B] { is_tie $source high }
    require_source [$flop findITerm SCE] { is_port_named $source scan_en }
    require_source [$flop findITerm CLK] [format {is_pin $source %s GCLK} [list $gate_pattern]]
    require_source [$flop findITerm SCD] {
        expr {[is_port_named $source {scan_in*}] || (![is_port $source] && [cell_of [$source getInst]] eq $::scan_flop && [pin_of $source] eq "Q")}
    }
    set chained 0
    foreach entry [loads_of [[$flop findITerm Q] getNet]] {
        lassign $entry load inversions
        if {$inversions % 2} {
            lappend ::failures "[name $flop]/Q drives [describe $load] inverted"
        } elseif {[is_port_named $load {scan_out*}] || [is_pin $load {^scan_out_[0-9]+_gate$} A] ||
            (![is_port $load] && [cell_of [$load getInst]] eq $::scan_flop && [pin_of $load] eq "SCD")} {
            incr chained
        } elseif {$also eq "" || ![is_pin $load {*}$also]} {
            lappend ::failures "[name $flop]/Q drives [describe $load]"
        }
    }
    if {!$chained} { lappend ::failures "[name $flop] is in no scan chain" }
}

# Spares by group, and the clock gates by region
set members [list tielo $tie_low_cell tiehi $tie_high_cell {*}$spare_cells]
set gate_members [list gate $clock_gate_cell tielo $tie_low_cell tiehi $tie_high_cell enable $scan_flop]
set groups {}
set gates {}
foreach inst [$block getInsts] {
    set inst_name [name $inst]
    if {![string match spare_* $inst_name]} continue
    if {[regexp {^spare_gate_([0-9]+_[0-9]+)(_tielo|_tiehi|_enable)?$} $inst_name -> key suffix]} {
        dict set gates $key [expr {$suffix eq "" ? "gate" : [string range $suffix 1 end]}] $inst
    } elseif {[regexp {^spare_([0-9]+_[0-9]+)_([a-z0-9]+)$} $inst_name -> key role] && [dict exists $members $role]} {
        dict set groups $key $role $inst
    } else {
        lappend failures "$inst_name is not a spare that the settings name"
    }
}

# Counts, cells and the table
proc table_row {type inst} {
    lassign [$inst getLocation] x y
    format "%-11s %-18s %-24s %9.2f %9.2f" $type [cell_of $inst] [name $inst] [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}
set counts {}
set rows {}
foreach {collection wanted prefix} [list $groups $members spare $gates $gate_members spare_gate] {
    dict for {key group} $collection {
        foreach {role cell} $wanted {
            set inst_name [expr {$role eq "gate" ? "${prefix}_$key" : "${prefix}_${key}_$role"}]
            if {![dict exists $group $role]} {
                lappend failures "$inst_name is missing"
                continue
            }
            set inst [dict get $group $role]
            if {[cell_of $inst] ne $cell} { lappend failures "$inst_name is a [cell_of $inst], not a $cell" }
            set type [expr {$prefix eq "spare" ? $role : "gate $role"}]
            dict incr counts $type
            lappend rows [table_row [string map {" " _} $type] $inst]
        }
    }
}
foreach {role cell} $members {
    set found [expr {[dict exists $counts $role] ? [dict get $counts $role] : 0}]
    puts [format "spares %-12s %-18s %4d" $role $cell $found]
    if {$found != $spare_groups} { lappend failures "$found spares of type $role, the settings give $spare_groups" }
}
foreach {role cell} $gate_members {
    set found [expr {[dict exists $counts "gate $role"] ? [dict get $counts "gate $role"] : 0}]
    puts [format "spares %-12s %-18s %4d" "gate $role" $cell $found]
}
if {![dict size $gates]} { lappend failures "no spare clock gate" }

# Spare ties drive spares alone
foreach inst [$block getInsts] {
    if {[cell_of $inst] ni [list $tie_low_cell $tie_high_cell] || ![string match spare_* [name $inst]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach entry [loads_of [$iterm getNet]] {
            set load [lindex $entry 0]
            if {[is_port $load] || ![string match spare_* [name [$load getInst]]]} { lappend failures "[name $inst] drives [describe $load]" }
        }
    }
}

# Spares that an ECO has taken, one instance name a line in the file that USED names, if given
set used {}
if {[info exists ::env(USED)] && $::env(USED) ne ""} {
    if {[catch {open $::env(USED)} file]} { fail_now "cannot read the list of used spares $::env(USED)" }
    foreach line [split [read $file] "\n"] {
        set line [string trim [regsub {#.*} $line ""]]
        if {$line ne ""} { lappend used $line }
    }
    close $file
    if {![llength $used]} { fail_now "the list of used spares $::env(USED) is empty" }
    puts "spares used by the ECO, as listed: [llength $used]"
}

# A used spare is connected to the logic, and every other one is as placed
proc in_use {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [source_of $iterm] source inversions
            if {$source eq "" || ![is_tie $source low] && ![is_tie $source high]} { return 1 }
        }
        if {[$iterm isOutputSignal] && [llength [loads_of [$iterm getNet]]]} { return 1 }
    }
    return 0
}
foreach inst_name $used {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![regexp {^spare_([0-9]+_[0-9]+)_([a-z0-9]+)$} $inst_name -> key role] || $role in {tielo tiehi flop}} {
        lappend failures "$inst_name, listed as used, is no logic spare of the layout"
    } elseif {![in_use $inst]} {
        lappend failures "$inst_name is listed as used but is not connected"
    }
}

# Logic spares: inputs tied, outputs without a load
dict for {key group} $groups {
    dict for {role inst} $group {
        if {$role in {tielo tiehi flop} || "spare_${key}_$role" in $used} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { require_source $iterm { expr {[is_tie $source low] || [is_tie $source high]} } }
            if {[$iterm isOutputSignal]} {
                foreach entry [loads_of [$iterm getNet]] { lappend failures "[describe $iterm] drives [describe [lindex $entry 0]]" }
            }
        }
    }
}

# Spare flops
dict for {key group} $groups {
    if {[dict exists $group flop]} { check_flop [dict get $group flop] {^spare_gate_[0-9]+_[0-9]+$} "" }
}

# Spare clock gates: on the core_clk tree, opened by scan_en, and held shut by an enable flop of
# their own whose data input is tied low. They clock spare flops alone.
dict for {key gate} $gates {
    if {![dict exists $gate gate]} continue
    set inst [dict get $gate gate]
    require_source [$inst findITerm CLK] { is_port_named $source core_clk }
    require_source [$inst findITerm SCE] { is_port_named $source scan_en }
    require_source [$inst findITerm GATE] [format {is_pin $source %s Q} [list "^spare_gate_${key}_enable\$"]]
    if {[dict exists $gate enable]} {
        check_flop [dict get $gate enable] "^spare_gate_$key\$" [list "^spare_gate_$key\$" GATE]
    }
    set loads [loads_of [[$inst findITerm GCLK] getNet]]
    if {![llength $loads]} { lappend failures "spare_gate_$key clocks no spare flop" }
    foreach entry $loads {
        lassign $entry load inversions
        if {$inversions % 2 || (![is_pin $load {^spare_[0-9]+_[0-9]+_flop$} CLK] && ![is_pin $load "^spare_gate_${key}_enable\$" CLK])} {
            lappend failures "spare_gate_$key/GCLK drives [describe $load][expr {$inversions % 2 ? " inverted" : ""}]"
        }
    }
}

set file [open $::env(OUT) w]
puts $file [format "%-11s %-18s %-24s %9s %9s" type cell instance x y]
puts $file [join [lsort $rows] "\n"]
close $file

foreach failure $failures { puts "FAIL $failure" }
puts "check_spares: [dict size $groups] groups and [dict size $gates] gates, [llength $rows] cells listed in $::env(OUT),\
    [llength $failures] failed"
exit [expr {[llength $failures] > 0}]
