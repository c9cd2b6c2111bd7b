include = "signoff/boyle_dir.limits.toml"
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
lib = { slow = "build/dir_bank/views/dir_bank_ss.lib", fast = "build/dir_bank/views/dir_bank_ff.lib" }
report = "build/signoff/dir_bank/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's own chains are stitched after placement"
