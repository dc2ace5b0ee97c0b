# msr_top block settings, by stage of the flow

# Design and views
set design msr_top
set block_dir $::env(BLOCK_DIR)
set netlist $::env(NETLIST)
# Views of the flow platform, which sign-off reads too; the 1024x32 SRAM is in the kit only.
# The SRAMs' Liberty comes from the kit: the platform's copies of the 512x64 and 256x64 views
# limit the read-data load to 6.4e-14 pF, which no wire meets, where the kit's give 0.064 pF.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set hist_master RM_IHPSG13_1P_1024x32_c2_bm_bist
set cand_master RM_IHPSG13_1P_512x64_c2_bm_bist
set merge_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_masters [list $hist_master $cand_master $merge_master]
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    set home [expr {[file exists $platform/lef/$master.lef] ? "$platform/lef" : "$kit/sg13g2_sram/lef"}]
    lappend macro_lefs $home/$master.lef
    lappend macro_libs $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
# Fast and typical views, for hold repair and the reports after the tree
set cell_lib_fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_lib_typical $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_libs_fast [lmap master $macro_masters { string cat $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib }]
set macro_libs_typical [lmap master $macro_masters { string cat $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib }]
set core_period 10.0
set sdc(func) constraints/msr_top.func.sdc
set sdc(shift) constraints/msr_top.shift.sdc

# Floorplan
# The outline is frozen with the RTL of commit 2a6d338: its cells after the scan swap (1.356 mm2) and the
# SRAMs (0.814 mm2) over this core give 52.9%, at 3:2.
set core_size {2478.24 1655.64}
set start_utilization 0.53
set aspect_ratio 1.5
# Margins between die and core, in whole sites and rows
set core_margin_x 10.08
set core_margin_y 11.34
set site CoreSite
set macro_gap 20.0
set pin_face_keepout 40.0
set side_keepout 20.0
set merge_east_channel 20.0
set merge_west_channel 20.0
set clock_pin_from_corner 30.0

# Pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
# An abstract whose pin positions are taken as they stand, instead of placing the pins
set pin_source ""

# Power grid
set rail_width 0.44
set strap5_width 2.0
set strap5_pitch 52.92
set rail_via_cuts 4
set top_strap_width 4.0
set top_strap_pitch 75.6
set macro_strap_width 2.0
set macro_strap_pitch 20.0
# Stacks from the rails under the Metal5 straps to the TopMetal1 straps, built with the grid. Release
# 1.0 has none, and release 1.1 adds them by ECO.
set rail_stacks 0
set rail_stack_vias {via1_2_4000_440_1_10_410_410 via2_3_4000_440_1_10_410_410 via3_4_4000_440_1_10_410_410
    via4_5_4000_440_1_10_410_410}

# Scan
set plain_flop sg13g2_dfrbpq_1
set scan_flop sg13g2_sdfrbpq_1
set clock_gate_cell sg13g2_slgcp_1
set scan_out_gate sg13g2_and2_1
set scan_buffer sg13g2_buf_4
set core_chains 7
set chain_balance 0.05
set scan_band_height 20.0
set sync_first_stage *first_stage*

# Placement and repair
# Repair uses the cells that synthesis may, less the plain flop that the scan swap replaced,
# and with the delay cells for hold.
set place_density 0.50
set setup_margin 0.05
set flow_dont_use {
    sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_fill_* sg13g2_decap_*
}

# Clock tree
# The trunk runs from the core_clk pin to the middle of its registers with a repeater every
# trunk_step um. The tree builder works below it, at most 8 loads a driver as Liberty allows.
set trunk_cell sg13g2_buf_16
set trunk_step 600.0
set trunk_layers Metal4-Metal5
set tree_fanout 8
set tree_max_skew 0.25
# A leaf cluster spans at most this many um. Wider, one took in registers on both sides of the
# merge macro, and its net went round the macro with a slew of 318 ps at the typical corner.
set tree_cluster_span 100.0
# Macros whose clock leads their capture registers, with the lead in ns: none at 100 MHz
set macro_clock_lead {}
set macro_clock_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1}
# Cells that may delay the clock of a macro's capture registers, and the delay, none at 100 MHz
set capture_delay_cells {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set capture_clock_delay 0.0
# A macro's lead may pass the planned one by this much
set macro_clock_tolerance 0.03
# The core reset's fanout is rebuilt as a tree before the clock tree: not needed at 100 MHz
set reset_tree 0
# Hold is repaired to this margin at the fast corner, as paths into the SRAMs needed
set hold_margin 0.1
# and on the extracted routes to this one. At 0.1 ns that took 1,930 buffers for 58 endpoints.
set routed_hold_margin 0.05

# Routing
# Signals and clocks stay on Metal1 to Metal5. The router starts at Metal2 and goes down to
# Metal1 only for pin access. Capacity is held back most on Metal2, which the pins crowd.
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
set route_adjustment {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15}
# Detailed routing starts only from a global route without overflow
set route_overflow_limit 0
# Repair on the global routes keeps this share (%) of each slew and load limit in hand, since
# extraction reads some nets heavier than the route estimate
set route_repair_margin 15
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_time_limit 3600

# Settings of a grade, over these
if {[info exists ::env(GRADE_SETUP)] && $::env(GRADE_SETUP) ne ""} {
    source $::env(GRADE_SETUP)
}
