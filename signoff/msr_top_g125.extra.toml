# The kit's extra DRC rules on the 125 MHz grade's layout, run alone (--only drc) as for release 1.0:
# about four and a half hours on one core at this size, so the grade's main configuration leaves them out.
include = ["signoff/msr_top_g125.limits.toml"]
# Three times the time-outs, as for the 1.1 GDS, whose extra rules took 280 minutes.
patience = 3
name = "msr_top_g125"
design = "design_g125.json"

[vars]
block = "build/msr_top_g125"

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
