# Donousa-WLP top
include = "signoff/wlp_top.limits.toml"
design = "designs/wlp_top.json"
# The top holds eight partitions and eight SRAMs: every tool gets three times its usual time
patience = 3
related_clocks = [["core_clk", "cfg_clk"]]

# The partition's views: those of the routed partition, or for the early checks those of the
# placed one (-D port_views=build/flow/wlp_port_views)
[vars]
port_views = "build/flow/wlp_port/views"

[files]
synth = "build/flow/wlp_top/results/asap7/wlp_top/base/1_2_yosys.v"
odb = "build/flow/wlp_top/results/asap7/wlp_top/base/6_final.odb"
gds = "build/flow/wlp_top/results/asap7/wlp_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/wlp_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/wlp_top/shift.sdc"]

# The partition, hardened once and placed eight times. Its views come from its routed layout,
# one corner a session.
[[macro]]
name = "wlp_port"
lef = "$port_views/wlp_port.lef"
gds = "build/flow/wlp_port/results/asap7/wlp_port/base/6_final.gds"
lib = { slow = "$port_views/wlp_port_slow.lib", typical = "$port_views/wlp_port_typical.lib", fast = "$port_views/wlp_port_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# The AXI registers are word-aligned and at most 16 bits wide (interface specification, register map),
# and their responses are OKAY (0b00) or SLVERR (0b10), which differ in bit 1 only
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wstrb[2]", "axi_wstrb[3]",
  "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "address bits 1:0 are ignored, and no register holds bits 31:16, so their data and strobes are not read"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY (0b00) or SLVERR (0b10), so bit 0 of each response is always 0"

# The raw core and se resets enter each partition, which synchronizes them inside (the partition's
# own sign-off checks those synchronizers); the top sees only the partition's pins
[[crossing]]
scheme = "other"
from = ["core_rst_n", "se_rst_n"]
to = ["u_port*.core_rst_n", "u_port*.se_rst_n"]
modes = ["func"]
reason = "raw resets into the hardened partitions, synchronized inside each partition, whose own sign-off run checks the synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "raw resets from outside pins, synchronized in the top's domains that use them; se_rst_n reaches only the partitions"

# Clock ports
[[timing.port]]
name = "*clk*"
driver = "BUFx4_ASAP7_75t_R"

# Scan ports carry nothing in the functional mode and get a nominal tenth of their domain's period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# Drivers and loads of the functional ports, whose budgets are the specification's
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# The tester drives and samples every port in shift mode, with half the shift period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0
