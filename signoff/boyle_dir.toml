include = ["signoff/boyle_dir.limits.toml", "flow/boyle_dir/bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/boyle_dir/1_synth.v"
def = "build/boyle_dir/6_final.def"
gds = "build/boyle_dir/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/boyle_dir.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/boyle_dir.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "dir_bank"
lef = "build/dir_bank/views/dir_bank.lef"
gds = "build/dir_bank/6_final.gds"
lib = { slow = "build/dir_bank/views/dir_bank_ss.lib", typical = "build/dir_bank/views/dir_bank_tt.lib", fast = "build/dir_bank/views/dir_bank_ff.lib" }
report = "build/signoff/dir_bank/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's own chains are stitched after placement"

# the scan chain ends carry nothing in functional mode, where scan_en holds them off the chains
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.125]
output_ns = [0.0, 0.125]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
