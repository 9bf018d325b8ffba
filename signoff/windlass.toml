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

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into 32 chains by the layout flow"

# POWER
[power]
workload = "test=workload"
