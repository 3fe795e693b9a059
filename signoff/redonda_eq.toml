include = "signoff/redonda_eq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/redonda_eq/synth.v"
odb = "build/redonda_eq/final.odb"
gds = "build/redonda_eq/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "eq_branch"
lef = "build/eq_branch/views/eq_branch.lef"
gds = "build/eq_branch/final.gds"
lib = { slow = "build/eq_branch/views/eq_branch_slow.lib", typical = "build/eq_branch/views/eq_branch_typ.lib", fast = "build/eq_branch/views/eq_branch_fast.lib" }
report = "build/signoff/eq_branch/report.json"

# Test and reset ports in the functional mode. They carry no data there, so
# they get a tenth of the period outside the block. The shift mode times the
# chain ports.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]
driver = "sg13g2_buf_4"
load_ff = 20

[[mode]]
name = "func"
sdc = ["constraints/redonda_eq.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/redonda_eq_scan.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the block reset is asynchronous and is released through the two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan_shift"]
reason = "test mode bypasses the reset synchronizer, so the pin drives the reset tree directly while shifting"
