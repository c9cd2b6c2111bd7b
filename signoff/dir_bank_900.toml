include = "signoff/dir_bank_900.limits.toml"
design = "build/grade900/dir_bank.json"
patience = 3

[files]
synth = "build/dir_bank_900/1_synth.v"
def = "build/dir_bank_900/6_final.def"
gds = "build/dir_bank_900/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dir_bank_900.func.sdc"]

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

# the partition's own port budgets at 1.111 ns, derived from the top's pipeline and floorplan (Partition
# port budgets, section "900 MHz grade")
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5555]
output_ns = [0.0, 0.5555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6666]
output_ns = [0.0, 0.72215]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
