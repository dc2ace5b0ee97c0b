include = "signoff/msr_top.limits.toml"
design = "design.json"

[files]
synth = "build/msr_top/synth/msr_top.synth.v"
def = "build/msr_top/place/msr_top.place.def"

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
