# jijiga_fbc: implementation side of the sign-off configuration
include = "signoff/jijiga_fbc.limits.toml"
design = "design.json"
# About 90,000 cells and ten SRAMs: every tool gets three times its time.
patience = 3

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

# Lockup latches that scan stitching puts between domains on a chain.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches (sg13g2_dllrq_1, reset tied high) hold a bit for half a cycle where a chain crosses from one clock domain into another"

# The RTL declares the scan ports with the outputs tied low; layout swaps the
# flops and stitches the chains.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout; in the application test_mode and scan_en are held low"
