# Donousa-WLP top
include = "signoff/wlp_top.limits.toml"
design = "designs/wlp_top.json"
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/flow/wlp_top/results/asap7/wlp_top/base/1_synth.v"
odb = "build/flow/wlp_top/results/asap7/wlp_top/base/6_final.odb"
gds = "build/flow/wlp_top/results/asap7/wlp_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/wlp_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/wlp_top/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "se_rst_n"]
modes = ["func"]
reason = "raw resets from outside pins, synchronized in each domain that uses them"
