# Synthesis of msr_top at the slow corner
# Settings come from the environment, set by tools.mk.

set top $::env(DESIGN)
set out $::env(SYNTH_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Views of the flow platform, as the layout and sign-off read them; the 1024x32 SRAM is in the kit only.
# The SRAMs' Liberty comes from the kit, whose read-data load limit is 0.064 pF as meant; the
# platform's 512x64 and 256x64 copies give 6.4e-14 pF.
proc macro_lef {name} {
    set home [expr {[file exists $::platform/lef/$name.lef] ? "$::platform/lef" : "$::kit/sg13g2_sram/lef"}]
    return $home/$name.lef
}

set_thread_count $::env(THREADS)

# Libraries, cells first since the first file sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wires from the technology, not from a wire-load model
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library [macro_lef $macro]
}

# Cells the flow must not get. Every flop has to be sg13g2_dfrbpq_1, which the scan swap turns into
# sg13g2_sdfrbpq_1 pin for pin, so flops with a second output or a scan mux are barred here.
set_dont_use {
    sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dlygate4sd*
    sg13g2_fill_* sg13g2_decap_*
}

# Sources, in the order of the file list
set sources {}
set list [open $::env(RTL_FILES)]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
close $list
read_rtl -top $top -include rtl {*}$sources

# Registers stay as written. Per-lane copies of the broadcast enable and operands would
# otherwise be joined into one register that drives the whole west half of the die.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Inferred clock gates use the same cell as the explicit ones
unset_dont_use sg13g2_slgcp_1
set_clock_gating -cells sg13g2_slgcp_1

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
write_netlist $out/$top.synth.v
