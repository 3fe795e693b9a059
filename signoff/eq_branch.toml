include = "signoff/eq_branch.limits.toml"
design = "designs/eq_branch.json"
patience = 2

[files]
synth = "build/eq_branch/synth.v"
odb = "build/eq_branch/final.odb"
gds = "build/eq_branch/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The top's survivor and soft SRAMs, for the bench that tests the partition in place
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/eq_branch.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/eq_branch_scan.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"
