include = ["signoff/boyle_dir.limits.toml", "flow/boyle_dir/bumps.toml"]
design = "design.json"
patience = 4

[vars]
top_build = "build/boyle_dir"

[files]
synth = "$top_build/1_synth.v"
def = "$top_build/6_final.def"
gds = "$top_build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/boyle_dir.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/boyle_dir.shift.sdc"]

# The wrap case of RECALL_COUNT (the bench built with RECALL_COUNT_PRESET) is not a bench of its own
# here, because its preset reaches into the design by name and the mutant runs cannot build it. It runs
# as a project check.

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

# inputs that the function leaves unread
[[allow]]
what = "unread_input"
names = ["xrq0_data[43]", "xrq0_data[44]", "xrq0_data[45]", "xrq0_data[46]", "xrq1_data[43]", "xrq1_data[44]", "xrq1_data[45]", "xrq1_data[46]"]
reason = "the slice field of a request's line address is the crossbar's routing, which the block does not check; recalls rebuild it from slice_id"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite gives NONSEQ and SEQ by htrans[1] alone, and the slave treats IDLE and BUSY alike"

# clock-domain crossings of the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.acknowledge", "u_register_port.request"]
reason = "four-phase request and acknowledge of the register port's handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.reset_pending", "u_register_port.core_reset_seen"]
reason = "handshake by which the register port acknowledges each core reset before the core side serves it again, each flag through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_index", "u_register_port.request_write"]
reason = "loaded one hclk edge before the request rises and held until the next access, also through a fabric reset, and used only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_wdata"]
reason = "loaded on the hclk edge that raises the request and held until the next access; the core side uses it only after the request has passed its two-flop synchronizer, at least two core edges later, and the constraints bound every hclk to core_clk path to one core period"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.response_data"]
reason = "loaded on the edge that raises the acknowledge and held until the request falls, and taken only on the synchronized acknowledge, three hclk edges before the answer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage", "u_core_reset_hclk.first_stage", "u_core_reset_hclk.second_stage", "u_port_reset.first_stage", "u_port_reset.second_stage"]
reason = "the core reset is synchronized for the core logic, for the port gates and for the register port's view of the core domain; that view asserts without a clock edge, so the register port reads it through a two-flop synchronizer on hclk (u_register_port.u_core_reset), which the command sees as hclk to hclk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_hclk_reset.first_stage", "u_hclk_reset.second_stage"]
reason = "the fabric reset is synchronized on hclk"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "a strap that changes only while core_rst_n is asserted"

[[crossing]]
scheme = "other"
from = ["u_register_port.*"]
to = ["scan_out"]
reason = "the hclk chain ends on a register-port flop that drives scan_out, which carries nothing in functional mode"
