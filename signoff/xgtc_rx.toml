include = ["signoff/xgtc_rx.limits.toml", "signoff/xgtc_rx_power.toml"]
design = "design.json"
# Every port bit is traced on its own in the audit of the clocks and
# constraints, which at 824 pins and 147,000 cells runs for hours at the
# slow corner; the time-outs are six times the command's default.
patience = 6

[files]
synth = "build/synth/xgtc_rx.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xgtc_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xgtc_rx_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout flow; the RTL ties scan_out low"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["bwm_data[0]", "bwm_data[1]", "bwm_data[2]"]
reason = "reserved descriptor bits, which the specification says are ignored"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the chip's test controller drives it with scan_en; the clock gates take scan_en as their test enable, and no reset or clock is bypassed in test, so the block needs no mode input of its own"

# PORTS THAT THE SPECIFICATION'S BUDGETS LEAVE OUT
# Clock and reset inputs of the core domain take the same driver as every other input.
[[timing.port]]
name = "core_*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan ports are idle in functional mode and keep half a core period each way.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Functional ports in scan shift keep their functional budgets, which the 10 ns shift clock covers many times.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# CLOCK-DOMAIN CROSSINGS
# Scan shift bypasses no reset and adds no crossing, so the entries hold in
# the functional mode.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.meta", "u_core_rst_to_ring.meta"]
modes = ["func"]
reason = "asynchronous core reset, into a two-flop reset synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.meta", "u_ring_rst_to_core.meta"]
modes = ["func"]
reason = "asynchronous ring reset, into a two-flop reset synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_ring.request_toggle", "u_reg_ring.answer_toggle"]
reason = "request and answer toggles of the ring bridge, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_ring.frame_address", "u_reg_ring.frame_data", "u_reg_ring.frame_write"]
to = ["u_reg_ring.command_address", "u_reg_ring.command_data", "u_reg_ring.command_write"]
reason = "the request words stay unchanged from the request toggle until the answer, and the core loads them on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_reg_ring.answer_data"]
to = ["u_reg_ring.response_data"]
reason = "the answer word stays unchanged from the answer toggle until the next request, and the ring side loads it on the synchronized toggle"
