# Donousa-WLP port partition
include = "signoff/wlp_port.limits.toml"
design = "designs/wlp_port.json"

[files]
synth = "build/flow/wlp_port/results/asap7/wlp_port/base/1_2_yosys.v"
odb = "build/flow/wlp_port/results/asap7/wlp_port/base/6_final.odb"
gds = "build/flow/wlp_port/results/asap7/wlp_port/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/wlp_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/wlp_port/shift.sdc"]

# the SRAM lives in the top, whose RTL this bench also runs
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
from = ["core_rst_n", "se_rst_n"]
modes = ["func"]
reason = "raw resets from outside pins, synchronized in each domain that uses them"

# Clock ports are driven by the top's clock tree
[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"

# Port budgets of the partition: 45% outside on the record-batch side, 60% in the top on the beat
# side. The record-batch ports count from the se_clk pin, because each shader engine sends its
# se_clk with its batches and the top has no se_clk register behind them. Counted from the mean,
# the batch inputs missed hold at the top by the partition's se_clk insertion.
[[timing.port]]
name = "batch_ready"
modes = ["func"]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0
against = "pin"

[[timing.port]]
name = "batch*"
modes = ["func"]
input_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0
against = "pin"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_ack", "u_fifo.read_gray", "u_fifo.write_gray", "u_fifo.write_hold", "core_running"]
reason = "Gray pointers, the se reset handshake and the core running state, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_word[*].word"]
to = ["u_fifo.read_data"]
reason = "FIFO words are read only after the synchronized write pointer shows them written"
