include = "signoff/bank.limits.toml"
design = "designs/bank.json"

[files]
synth = "build/bank/synth/bank.v"
def = "build/bank/final.def"
gds = "build/bank/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bank_shift.sdc"]

# MACROS
# The SRAMs' timing views are the build's copies with a slew limit on each
# input pin (make sram-views).
# The log macro is not in the bank. It stands here with its model alone for
# the top's bench, which tests the bank where it stands.
[[macro]]
name = "fakeram_256x128"
lib = { SS = "build/kit/fakeram_256x128.lib", TT = "build/kit/fakeram_256x128.lib", FF = "build/kit/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
lib = { SS = "build/kit/fakeram7_256x256.lib", TT = "build/kit/fakeram7_256x256.lib", FF = "build/kit/fakeram7_256x256.lib" }
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
lib = { SS = "build/kit/fakeram7_256x32.lib", TT = "build/kit/fakeram7_256x32.lib", FF = "build/kit/fakeram7_256x32.lib" }
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_256x34"
lib = { SS = "build/kit/fakeram7_256x34.lib", TT = "build/kit/fakeram7_256x34.lib", FF = "build/kit/fakeram7_256x34.lib" }
model = ["tb/models/fakeram7_256x34.sv"]

# PORT BUDGETS
# Inputs arrive by 60% of the period and outputs are valid by 35%, as the
# specification derives from the longest spine wire. The test controls are
# held by case analysis in both modes.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.591]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["req_atomic[173]", "req_atomic[174]", "req_atomic[175]", "req_atomic[387]", "req_atomic[388]", "req_atomic[389]",
         "ecc_inject[2]"]
reason = "word address bits 4 to 2 of each request slot are the bank index, which is the same for every atomic that reaches a bank; ecc_inject bit 2 arms an error in the log, not in a bank"

# REGISTERS THAT SYNTHESIS RE-ENCODES
[[retimed]]
registers = ["u_push.*", "u_miss.*"]
reason = "synthesis merges and re-encodes registers of the push buffer and the miss buffer, which the register-by-register comparison with the RTL cannot pair; sign-off's equiv check pairs the final netlist with the synthesized one"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched into four segments after the clock tree by the layout flow, which also joins the test enable of the inferred clock gates to test_mode"

# POWER
[power]
workload = "test=workload"
