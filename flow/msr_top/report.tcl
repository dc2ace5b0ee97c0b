# msr_top placed timing at the slow corner, with the constraints' derates and uncertainty

source flow/msr_top/setup.tcl
source flow/lib.tcl

open_stage place
read_constraints func
set_wire_parasitics
estimate_parasitics -placement

set out $block_dir/report
report_worst_slack -max -digits 3 > $out/wns.txt
report_tns -digits 3 > $out/tns.txt
report_checks -path_delay max -group_path_count 10 -format end > $out/endpoints.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 3 > $out/paths.txt
foreach clock {core_clk apb_clk} {
    set registers [all_registers -clock $clock]
    if {![llength $registers]} { error "no register is clocked by $clock" }
    report_checks -path_delay max -to $registers -group_path_count 10 -format end > $out/$clock.txt
    report_checks -path_delay max -to $registers -digits 3 >> $out/$clock.txt
    report_checks -path_delay max -from $registers -to [all_outputs] -digits 3 >> $out/$clock.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# Worst and total negative slack of each path group
with_output_to_variable text {
    report_checks -path_delay max -group_path_count 1000000 -format end -digits 3
}
set group ""
set worst {}
set negative {}
foreach line [split $text "\n"] {
    if {[regexp {group (.+)$} $line -> group]} {
        dict set worst $group ""
        dict set negative $group 0.0
        continue
    }
    if {$group eq "" || ![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} continue
    set least [dict get $worst $group]
    if {$least eq "" || $slack < $least} { dict set worst $group $slack }
    if {$slack < 0} { dict set negative $group [expr {[dict get $negative $group] + $slack}] }
}
set groups {}
dict for {group slack} $worst {
    lappend groups [format "%-14s worst %8.3f ns  total negative %10.3f ns" $group $slack [dict get $negative $group]]
}

set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set cells [llength [[block] getInsts]]
set area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { set area [expr {$area + [$master getArea] / double([dbu] * [dbu])}] }
}
set summary [format "worst setup slack %.3f ns\ntotal negative slack %.3f ns\ninstances %d\ncell area %.0f um2" \
    $worst $total $cells $area]
append summary "\n" [join $groups "\n"]
write_report $out/summary.txt $summary
puts $summary

close [open $out/report.done w]
