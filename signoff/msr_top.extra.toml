# The kit's extra DRC rules on the release layout. They run on one core for over an hour at this
# size, so the main configuration leaves them out and this one runs them alone (--only drc).
include = ["signoff/msr_top.limits.toml"]
# The extra rules of the 1.1 GDS had not ended after the default 180 minutes (run extra-drc-1.1, with a
# whole sign-off run beside it on the machine); those of the 1.0 GDS took 163. Three times the time-outs.
patience = 3
name = "msr_top"
design = "design.json"

[vars]
block = "build/msr_top"

[files]
synth = "$block/synth/msr_top.synth.v"
def = "$block/final/msr_top.final.def"
gds = "$block/gds/msr_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/msr_top.func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[decks]
extra_rules = true
