# msr_top timing view at one corner, with no other corner loaded

source flow/msr_top/setup.tcl
source flow/lib.tcl

set out $::env(VIEWS_DIR)
set corner $::env(CORNER)

# Views of the corner
# With several corners in one session the fast view would take the slow clock-to-output.
switch $corner {
    slow    { set libs [list $cell_lib {*}$macro_libs] }
    typical { set libs [list $cell_lib_typical {*}$macro_libs_typical] }
    fast    { set libs [list $cell_lib_fast {*}$macro_libs_fast] }
    default { error "unknown corner $corner" }
}
foreach lib $libs { read_liberty $lib }
read_db [stage_file final odb]

# Functional constraints without the input drivers, which the model would count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $out/$design.$corner.spef

# Arcs as the top's timer reads the cells, one input switching at a time
time_inputs_alone

write_timing_model -library_name $::env(LIBRARY) -cell_name $design $out/$::env(LIBRARY).raw.lib
close [open $out/liberty_$corner.done w]
