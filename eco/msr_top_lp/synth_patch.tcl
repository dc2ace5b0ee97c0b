# msr_top release 1.5: the fixes of FR-1 and FR-2 laid on release 1.3's synthesized netlist
#
# This netlist is sign-off's reference for the ECO's layout. It is release 1.3's synthesized netlist with the
# same two edits as the ECO, made from plain OR and NAND cells, since the synthesized netlist has no spares.
# A synthesis of the patched RTL builds the products of two beam lanes in another form, which the sign-off
# equivalence check of the layout cannot decide against 1.3's.

source flow/msr_top/setup.tcl
source flow/lib.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_timing_views
read_verilog $::env(SYNTH_START)
link_design $design

source eco/msr_top_lp/nets.tcl

proc new_cell {master name} {
    if {[[block] findInst $name] ne "NULL"} { error "the netlist already has an instance $name" }
    odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name
}

# FR-2: way 0's free test reads nand(way_valid[1], way_sent[0]) in place of !way_sent[0]
set nand [new_cell sg13g2_nand2_1 eco_way0_nand]
set way0_net [new_net eco_way0_kept]
connect_pin $nand A $valid1
connect_pin $nand B $sent0
connect_pin $nand Y $way0_net
connect_pin $way0_gate $way0_pin $way0_net

# FR-1: each entry's valid register takes its next state ORed with the free hit
foreach item $entries {
    lassign $item slicer entry valid next_net hit
    set or [new_cell sg13g2_or2_1 eco_valid_or_${slicer}_$entry]
    set or_net [new_net eco_valid_next_${slicer}_$entry]
    connect_pin $or A $next_net
    connect_pin $or B $hit
    connect_pin $or X $or_net
    connect_pin $valid D $or_net
}
puts "synth patch: [expr {[llength $entries] + 1}] cells added to the synthesized netlist"

file mkdir [file dirname $::env(SYNTH_OUT)]
write_verilog $::env(SYNTH_OUT)
close [open $::env(SYNTH_OUT).done w]
