# Release 1.5: the metal-only ECO on release 1.3's routed database that mends review findings FR-1 and FR-2
# with its spare cells (eco/msr_top_lp/fixes.patch on a copy of the two files)
include = ["signoff/msr_top.limits.toml", "signoff/msr_top.power.toml"]
name = "msr_top_lp-eco"
design = "design_lp-eco.json"

[vars]
base = "build/msr_top_lp"
block = "build/msr_top_lp-eco"

# The fixes change the function, so equivalence is proved against a netlist of the patched RTL: release
# 1.3's synthesized netlist with the same two edits (eco/msr_top_lp/synth_patch.tcl), which make
# lp-eco-equiv-synth proves equal to the patched RTL. A synthesis of the patched RTL builds the products of
# beam lanes 4 and 5 in another form, and against it this check left 56 of their bits undecided (52 with
# four times the time), although the layout keeps those lanes as release 1.3 built them.
[files]
synth = "$block/eco_synth/msr_top.synth.v"
def = "$block/final/msr_top.final.def"
gds = "$block/gds/msr_top.gds"

# Only the spare cells that the fixes wire in, and the signal nets in their way, may differ from release
# 1.3's routed layout. The fixes change the logic, so keep leaves out netlist and logic, while every cell
# stays in its place at its size. The new wiring takes the signal layers Metal1 to Metal5 with their vias,
# so [frozen] names the layers above those, which the change does not need.
[frozen]
start = "$base/final/msr_top.final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only ECO: spare cells of release 1.3 wired in for the FR-1 and FR-2 fixes, and the signal nets in their way routed again"

# Targets of the ECO: no cell added, removed, moved or resized, the rerouted nets recorded, and release
# 1.3's power target of at most 18.6 mW on the testbench's workload, with the workload's energy beside it
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

[[goal]]
figure = "power_mw"
max = 18.6

[[goal]]
figure = "workload_energy_nj"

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
committed = "views/lp-eco/msr_top.lef"
built = "$block/views/msr_top.lef"

[[rebuilt]]
committed = "views/lp-eco/msr_top_slow_1p08V_125C.lib"
built = "$block/views/msr_top_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/lp-eco/msr_top_typ_1p20V_25C.lib"
built = "$block/views/msr_top_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/lp-eco/msr_top_fast_1p32V_m40C.lib"
built = "$block/views/msr_top_fast_1p32V_m40C.lib"

# Serious review findings whose fix lies in the RTL, each undone by a patch that the bench must catch.
# Modules that release 1.3 changes have their own patches under tests/faults/lp.
[[fault]]
patch = "tests/faults/dr1_bridge_ignores_core_reset.patch"
fails = "bench:run/test=reset"

[[fault]]
patch = "tests/faults/dr2_crossing_fields_reset.patch"
fails = "bench:run/test=reset"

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

# The bench compiles cand_mgr.sv and merge_out.sv from the patched copy in the block's folder, so their
# faults are cut against release 1.5's sources and laid on that copy when make writes it again
[[fault]]
name = "dr3_stream_kept_in_reset"
build = "make lp-eco-rtl ECO_RTL_FAULT=tests/faults/lp-eco/dr3_stream_kept_in_reset.patch"
fails = "bench:run/test=backpressure"

[[fault]]
name = "dr5_no_load_bound"
build = "make lp-eco-rtl ECO_RTL_FAULT=tests/faults/lp-eco/dr5_no_load_bound.patch"
fails = "bench:run/test=load"

[[fault]]
name = "r2_3_weak_bit0_long_only"
build = "make lp-eco-rtl ECO_RTL_FAULT=tests/faults/lp-eco/r2_3_weak_bit0_long_only.patch"
fails = "bench:run/test=formats"

[[fault]]
name = "r2_4_late_first_copy_dropped"
build = "make lp-eco-rtl ECO_RTL_FAULT=tests/faults/lp-eco/r2_4_late_first_copy_dropped.patch"
fails = "bench:run/test=merge"

# The snapshot counter's reset shows only in four states: two-state runs start it from zeros, and every
# snapshot number is relative, so the mutation check cannot see it. It runs on release 1.5's file list.
[[fault]]
name = "cap_snap_not_reset"
patch = "tests/faults/lp/cap_snap_not_reset.patch"
command = "make lp-eco-bench4-reset"
says = "BENCH FAIL"

# The fixes of release 1.5, each undone on the patched copy and caught by its own test. A test's target
# writes the copy afresh first, which would drop the fault, so the command holds that step back with -o.
[[fault]]
name = "fr1_fix_undone"
build = "make lp-eco-rtl ECO_RTL_FAULT=tests/faults/lp-eco/fr1_fix_undone.patch"
command = "make -o lp-eco-rtl lp-eco-fr1-test"
says = "never released"

[[fault]]
name = "fr2_fix_undone"
build = "make lp-eco-rtl ECO_RTL_FAULT=tests/faults/lp-eco/fr2_fix_undone.patch"
command = "make -o lp-eco-rtl lp-eco-fr2-test"
says = "a reply that case merge does not expect"
