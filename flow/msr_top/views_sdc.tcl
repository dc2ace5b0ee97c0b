# msr_top constraints of one mode, written out whole so that they stand without the helper

source flow/msr_top/setup.tcl
source flow/lib.tcl

set out $::env(VIEWS_DIR)
set mode $::env(MODE)

# All three corners with their parasitics, so that the reference pin of the port budgets is
# the register nearest the mean clock arrival at each of them
define_corners slow typical fast
set libs [dict create slow [list $cell_lib {*}$macro_libs] typical [list $cell_lib_typical {*}$macro_libs_typical] \
    fast [list $cell_lib_fast {*}$macro_libs_fast]]
dict for {corner files} $libs {
    foreach lib $files { read_liberty -corner $corner $lib }
}
read_db [stage_file final odb]
foreach corner {slow typical fast} {
    read_spef -corner $corner $out/$design.$corner.spef
}

set ::clock_tree_built 1
read_constraints $mode
write_sdc -digits 4 $out/$design.$mode.raw.sdc

# The written constraints under a header of our own, with the clock arrivals that the budgets count from
set means {}
foreach clock {core_clk apb_clk} {
    lappend means "$clock [join [lmap corner {slow typical fast} { format %.3f [mean_clock_arrival $clock $corner] }]]"
}
set file [open $out/$design.$mode.raw.sdc]
set text [read $file]
close $file
set start [string first "current_design" $text]
if {$start < 0} { error "write_sdc wrote no design" }
set file [open $out/$design.$mode.sdc w]
puts $file "# $mode mode of $design for the top, written by make views from $sdc($mode) on the routed layout: do not edit."
puts $file "# Port delays count from the clock pin of a reference register, the one nearest the mean arrival at every corner."
puts $file "# Mean clock arrival at the registers in ns, slow, typical and fast: [join $means {; }]"
puts -nonewline $file [string range $text $start end]
close $file
close [open $out/sdc_$mode.done w]
