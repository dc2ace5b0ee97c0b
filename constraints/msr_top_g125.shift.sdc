# msr_top, 125 MHz grade, scan shift mode

# core_clk
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# apb_clk
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Shift holds scan_en high and bypasses the reset synchronisers, so every flop shifts.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets inactive while it shifts, or every chain would clear. Their
# bounds and recovery checks are timed in functional mode.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports apb_rst_n]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.010 [get_ports smp_*]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# Ports on core_clk: samples west, replies east, test north
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {smp_valid smp_data[*] smp_tsync rpl_tready scan_en scan_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {rpl_tvalid rpl_tdata[*] rpl_tlast irq
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Ports on apb_clk: APB and chain 7, south
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*] scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Crossings
# No chain crosses between the clocks, and the functional crossings go through synchronisers,
# so we bound the wire and logic delay to 8 ns, the functional core_clk period, and drop hold.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning, the synchronisers take the metastability.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
