# msr_top, 125 MHz grade: what differs from the block's settings

set sdc(func) constraints/msr_top_g125.func.sdc
set sdc(shift) constraints/msr_top_g125.shift.sdc
set core_period 8.0

# Floorplan
# The pins of release 1.1, so that the grade drops into its place
set pin_source views/eco/msr_top.lef

# Clock tree
# The history macros' clock-to-output (7.25 to 7.55 ns at the slow corner) leaves their read data
# 0.28 ns short of the scan flops that capture it at 8 ns, with ideal clocks at placement. The
# capture registers are clocked 0.1 ns later and the macros 0.5 ns before them. Routed, the capture
# registers then sit up to 0.05 ns before the latest register, so the macros stay within the 0.6 ns
# skew target.
set capture_clock_delay 0.1
set macro_clock_lead {RM_IHPSG13_1P_1024x32_c2_bm_bist 0.5}
set reset_tree 1

# Power grid
# The rail stacks of release 1.1, from the start
set rail_stacks 1
