include = "signoff/xgtc_rx.limits.toml"
design = "design.json"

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
