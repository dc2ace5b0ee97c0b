# Release 1.4 of msr_top: the low-power base of release 1.3 at the 125 MHz grade's clock, with its spare cells,
# in the outline, pins and grid of release 1.1
include = ["signoff/msr_top_g125.limits.toml", "signoff/msr_top.power.toml"]
name = "msr_top_g125-lp"
design = "design_g125-lp.json"

# The layout's build folder; another is given with -D block=PATH
[vars]
block = "build/msr_top_g125-lp"

[files]
synth = "$block/synth/msr_top.synth.v"
def = "$block/final/msr_top.final.def"
gds = "$block/gds/msr_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/msr_top_g125.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msr_top_g125.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched after the first global placement"

# APB inputs that the register map never uses
[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "no register is protected, so the interface specification leaves apb_pprot unchecked"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
         "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
         "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
         "apb_pwdata[31]"]
reason = "no register of the interface specification has a field above bit 15"

# APB crossing: a level request and its acknowledge, each through a two-flop synchroniser
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req", "u_csr.ack"]
reason = "request and acknowledge of the register access handshake"

# Address, data, strobes and direction are held by the bridge from before it raises the request
# until the acknowledge, and the core's read data and error from before it raises the acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_addr", "u_apb_bridge.held_wdata", "u_apb_bridge.held_strb", "u_apb_bridge.held_write",
        "u_csr.rdata", "u_csr.err"]
reason = "held stable around the synchronised request and acknowledge, which qualify their capture"

# Each reset port reaches only reset synchronisers, one in each domain
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through a reset synchroniser in each domain"

[[crossing]]
scheme = "static"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets inactive while it shifts, and the synchronisers are bypassed"

# The kit's extra DRC rules run on one core and would take the whole run over an hour at this size
[decks]
extra_rules = false

# Hand-off views, committed as make views writes them from the routed layout
[[rebuilt]]
committed = "views/g125-lp/msr_top.lef"
built = "$block/views/msr_top.lef"

[[rebuilt]]
committed = "views/g125-lp/msr_top_slow_1p08V_125C.lib"
built = "$block/views/msr_top_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/g125-lp/msr_top_typ_1p20V_25C.lib"
built = "$block/views/msr_top_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/g125-lp/msr_top_fast_1p32V_m40C.lib"
built = "$block/views/msr_top_fast_1p32V_m40C.lib"

# Serious review findings whose fix lies in the RTL, each undone by a patch that the bench must catch at
# 8.0 ns. Release 1.4 compiles release 1.3's RTL unchanged, so the patches are release 1.3's.
[[fault]]
patch = "tests/faults/dr1_bridge_ignores_core_reset.patch"
fails = "bench:run/test=reset"

[[fault]]
patch = "tests/faults/dr2_crossing_fields_reset.patch"
fails = "bench:run/test=reset"

[[fault]]
patch = "tests/faults/lp/dr3_stream_kept_in_reset.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/faults/lp/dr5_no_load_bound.patch"
fails = "bench:run/test=load"

[[fault]]
patch = "tests/faults/lp/dr7_trials_on_df17_only.patch"
fails = "bench:run/test=correct"

[[fault]]
patch = "tests/faults/dr8_commit_before_flip.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/r2_1_raw_reset_levels.patch"
fails = "bench:run/test=reset"

[[fault]]
patch = "tests/faults/lp/r2_2_zero_syndrome_only.patch"
fails = "bench:run/test=formats"

[[fault]]
patch = "tests/faults/lp/r2_3_weak_bit0_long_only.patch"
fails = "bench:run/test=formats"

[[fault]]
patch = "tests/faults/lp/r2_4_late_first_copy_dropped.patch"
fails = "bench:run/test=merge"

# The snapshot counter's reset shows only in four states: two-state runs start it from zeros, and every
# snapshot number is relative, so the mutation check cannot see it (mutant 10)
[[fault]]
name = "cap_snap_not_reset"
patch = "tests/faults/lp/cap_snap_not_reset.patch"
command = "make GRADE=g125-lp BENCH_PERIOD_NS=8 BENCH_DIR=build/msr_top_g125-lp/tb bench4-reset"
says = "BENCH FAIL"

# Targets of release 1.4: at most 22.5 mW on the testbench's workload (release 1.3's 17.42 mW in run
# lp-signoff-1 is 21.8 mW at 125 MHz), the workload's energy recorded beside it, and the worst setup slack no
# thinner than release 1.2's
[[goal]]
figure = "power_mw"
max = 22.5

[[goal]]
figure = "workload_energy_nj"

[[goal]]
figure = "setup_slack_ns"
min = 0.10
