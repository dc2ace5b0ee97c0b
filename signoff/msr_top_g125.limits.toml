# Woodlark-MSR, block msr_top, 125 MHz grade: the specification's limits
#
# The same block as msr_top with core_clk at 8.0 ns in functional mode. Everything else holds as for
# msr_top: port budgets keep their nanoseconds (so the block keeps less of the period), the outline and
# the throughput figures in cycles are unchanged, and crossings are bound by the faster clock's period.

kind = "block"
kit = "ihp-sg13g2"

# planned 32,000 placed cells; ceiling at twice that
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8

# functional clocks: core_clk at 125 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20
uncertainty_ns = [0.05, 0.6]

# scan shift at 25 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "apb_clk"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.6]

# sample bus and time-sync pulse, west, from the abutting DDC (nanoseconds as for msr_top)
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

# reply stream and interrupt, east
[[timing.port]]
name = ["rpl_*", "irq"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

# APB, south
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# test ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

# every port in shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# clocks and resets
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# throughput, from the workload run of the testbench
[[goal]]
figure = "bench_decode_latency_cycles"
max = 1200

[[goal]]
figure = "bench_lost_snapshots"
max = 0

[[goal]]
figure = "bench_late_copies"
max = 0

# the outline of msr_top, so that the grade drops into the same place: die 2,498.40 x 1,678.32 um
[[goal]]
figure = "die_area_um2"
min = 4192500
max = 4193700
