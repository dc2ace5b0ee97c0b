# The kit's extra DRC rules on release 1.4's layout, run alone (--only drc) as for releases 1.0 and 1.2:
# about four and a half hours on one core at this size, so its main configuration leaves them out.
include = ["signoff/msr_top_g125.limits.toml"]
# Three times the time-outs, as for the 1.1, grade and 1.3 GDS, whose extra rules took 280, 284 and 217 minutes on one core.
patience = 3
name = "msr_top_g125-lp"
design = "design_g125-lp.json"

[vars]
block = "build/msr_top_g125-lp"

[files]
synth = "$block/synth/msr_top.synth.v"
def = "$block/final/msr_top.final.def"
gds = "$block/gds/msr_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/msr_top_g125.func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[decks]
extra_rules = true
