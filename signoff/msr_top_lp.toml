# Release 1.6 of msr_top: the low-power base at 100 MHz, with spare cells, in the outline, pins and grid of
# release 1.1
include = ["signoff/msr_top.limits.toml", "signoff/msr_top.power.toml"]
name = "msr_top_lp"
design = "design_lp.json"

# The layout's build folder; another is given with -D block=PATH
[vars]
block = "build/msr_top_lp"

[files]
synth = "$block/synth/msr_top.synth.v"
def = "$block/final/msr_top.final.def"
gds = "$block/gds/msr_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/msr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msr_top.shift.sdc"]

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
committed = "views/lp/msr_top.lef"
built = "$block/views/msr_top.lef"

[[rebuilt]]
committed = "views/lp/msr_top_slow_1p08V_125C.lib"
built = "$block/views/msr_top_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/lp/msr_top_typ_1p20V_25C.lib"
built = "$block/views/msr_top_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/lp/msr_top_fast_1p32V_m40C.lib"
built = "$block/views/msr_top_fast_1p32V_m40C.lib"

# Serious review findings whose fix lies in the RTL, each undone by a patch that the bench must catch.
# Modules of the low-power RTL have their own patches under tests/faults/lp.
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
command = "make GRADE=lp bench4-reset"
says = "BENCH FAIL"

# The candidate and merge findings, each caught by its own test: unit testbenches of the candidate manager and
# of the merge, and the bench's merge run on case folders of their own
[[fault]]
name = "fr1_fix_undone"
patch = "tests/faults/lp/fr1_fix_undone.patch"
command = "make fr1-test"
says = "never released"

[[fault]]
name = "fr2_fix_undone"
patch = "tests/faults/lp/fr2_fix_undone.patch"
command = "make fr2-test"
says = "a reply that case merge does not expect"

[[fault]]
name = "entry_last_12_bits"
patch = "tests/faults/lp/entry_last_12_bits.patch"
command = "make repeat-test"
says = "BENCH FAIL"

[[fault]]
name = "entry_never_stale"
patch = "tests/faults/lp/entry_never_stale.patch"
command = "make merge-age-test"
says = "MERGE AGE FAIL"

[[fault]]
name = "pending_entry_ages"
patch = "tests/faults/lp/pending_entry_ages.patch"
command = "make merge-age-test"
says = "MERGE AGE FAIL: held copy of a pending reply"

[[fault]]
name = "sweep_spares_sender"
patch = "tests/faults/lp/sweep_spares_sender.patch"
command = "make merge-age-test"
says = "MERGE AGE FAIL: long holds"

[[fault]]
name = "mark_keeps_old_entry"
patch = "tests/faults/lp/mark_keeps_old_entry.patch"
command = "make merge-age-test"
says = "MERGE AGE FAIL: long holds of the stream: P again"

[[fault]]
name = "sender_owns_entry"
patch = "tests/faults/lp/sender_owns_entry.patch"
command = "make merge-age-test"
says = "MERGE AGE FAIL: shared entry"

[[fault]]
name = "copy_last_16_bits"
patch = "tests/faults/lp/copy_last_16_bits.patch"
command = "make epoch-test"
says = "whose job waits"

# Targets of release 1.3: at most 18.6 mW on the testbench's workload (20% under release 1.1's
# 23.32 mW in run full-signoff-9), and the workload's energy recorded beside it
[[goal]]
figure = "power_mw"
max = 18.6

[[goal]]
figure = "workload_energy_nj"
