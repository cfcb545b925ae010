# jijiga_fbc: implementation side of the sign-off configuration
include = "signoff/jijiga_fbc.limits.toml"
design = "design.json"

[files]
synth = "build/jijiga_fbc/synth/jijiga_fbc.v"
def = "build/jijiga_fbc/final/jijiga_fbc.def"
gds = "build/jijiga_fbc/final/jijiga_fbc.gds"

[[mode]]
name = "func"
sdc = ["constraints/jijiga_fbc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jijiga_fbc.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
