include = ["signoff/naryn_spo.limits.toml", "signoff/naryn_spo.feeds.toml"]
design = "design.json"
patience = 4
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/naryn_spo/synth.v"
odb = "build/naryn_spo/final.odb"
gds = "build/naryn_spo/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/naryn_spo_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/naryn_spo_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis; the RTL ties scan_out low"

# Structure the specification calls for
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the last clk flop and the first aclk flop of the scan chain that the aclk flops close, open while clk is low"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY (0), as the interface specification states"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "only word accesses are meant, so address bits 1 and 0 are ignored, and the protection bits are ignored, as the interface specification states"

# Port budgets of the specification beyond the locked interfaces
[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = "aresetn"
modes = ["func", "shift"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Coverage exclusions
[[coverage.exclude]]
module = "spo_output_packer"
text = ["assign view_index = (view_bank < 2'(BANKS))"]
reason = "the traceback's header bank pointer counts 0, 1, 2 and back to 0 from rst_n, so bank 3 never reaches the fallback"

[[coverage.exclude]]
module = "spo_output_packer"
text = ["assign start_index = (send_header_bank < 2'(BANKS))"]
reason = "the sending header bank pointer counts 0, 1, 2 and back to 0 from rst_n, so bank 3 never reaches the fallback"

# Hand-off views: the committed LEF and Liberty models equal those that the
# flow builds (make views)
[[rebuilt]]
committed = "views/naryn_spo.lef"
built = "build/naryn_spo/views/naryn_spo.lef"

[[rebuilt]]
committed = "views/naryn_spo_*.lib"
built = "build/naryn_spo/views/naryn_spo_*.lib"
