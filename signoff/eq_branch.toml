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

# PARTITION PORT BUDGETS
# The top's part of each boundary path, the band crossing included, gets 60%
# of the period. The minimum delays leave room for 0.15 ns of skew between
# the levels.
[[timing.port]]
name = "clk"
modes = ["func", "scan_shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.05, 4.284]
output_ns = [-0.15, 4.284]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [-0.05, 24.0]
output_ns = [-0.15, 24.0]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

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
