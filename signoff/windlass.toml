include = "signoff/windlass.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/windlass/synth/windlass.v"
def = "build/windlass/final.def"
gds = "build/windlass/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/windlass_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/windlass_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

# PORT BUDGETS
# The specification gives no budget for the scan ports, nor for any port in
# shift mode. The constraints give each of them a fifth of its clock period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.182]
output_ns = [0.0, 0.182]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["pl_fail"]
reason = "power-loss input from outside, into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset asserts at once and is released by its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode takes each reset straight from its pin, past the reset synchronizer, so that shift needs no clock to leave reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_handshake.request_q", "u_regs.u_handshake.acknowledge_q", "u_core_reset.held"]
reason = "request and acknowledge of the control-port handshake, and the core reset seen from hclk, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_handshake.forward_q", "u_regs.u_handshake.return_q"]
reason = "handshake data, held from the request until the acknowledge and taken only under the synchronized request or acknowledge"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk to hclk flops"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into 32 chains by the layout flow, which also joins the test enable of the inferred clock gates to test_mode"

# POWER
[power]
workload = "test=workload"
