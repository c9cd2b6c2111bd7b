include = "signoff/dir_bank.limits.toml"
design = "designs/dir_bank.json"
patience = 3

[files]
synth = "build/dir_bank/1_synth.v"
def = "build/dir_bank/6_final.def"
gds = "build/dir_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dir_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dir_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"
