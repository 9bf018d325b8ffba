include = "signoff/windlass.limits.toml"
design = "design.json"
patience = 3

# The bank level's views; an early run before they exist takes other ones
# with -D bank_views=FOLDER.
[vars]
bank_views = "build/bank/views"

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
# Each bank copy is the bank level's layout, timed by its views. The bank's
# own SRAMs are listed here as well as at the bank level.
[[macro]]
name = "bank"
lef = "$bank_views/bank.lef"
gds = "build/bank/final.gds"
lib = { SS = "$bank_views/bank_SS.lib", TT = "$bank_views/bank_TT.lib", FF = "$bank_views/bank_FF.lib" }

# The SRAMs' timing views are the build's copies with a slew limit on each
# input pin (make sram-views).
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

[[allow]]
what = "constant_output"
names = ["rsp0_data[98]", "rsp0_data[99]", "rsp0_data[100]", "rsp0_data[101]", "rsp0_data[102]", "rsp0_data[103]", "rsp0_data[104]", "rsp0_data[105]", "rsp0_data[106]", "rsp0_data[107]", "rsp0_data[108]", "rsp0_data[109]", "rsp0_data[110]", "rsp0_data[111]", "rsp0_data[112]", "rsp0_data[113]", "rsp0_data[114]", "rsp0_data[115]", "rsp0_data[116]", "rsp0_data[117]", "rsp0_data[118]", "rsp0_data[119]", "rsp0_data[120]", "rsp0_data[121]", "rsp0_data[122]", "rsp0_data[123]", "rsp0_data[124]", "rsp0_data[125]", "rsp0_data[126]", "rsp0_data[127]",
         "rsp1_data[98]", "rsp1_data[99]", "rsp1_data[100]", "rsp1_data[101]", "rsp1_data[102]", "rsp1_data[103]", "rsp1_data[104]", "rsp1_data[105]", "rsp1_data[106]", "rsp1_data[107]", "rsp1_data[108]", "rsp1_data[109]", "rsp1_data[110]", "rsp1_data[111]", "rsp1_data[112]", "rsp1_data[113]", "rsp1_data[114]", "rsp1_data[115]", "rsp1_data[116]", "rsp1_data[117]", "rsp1_data[118]", "rsp1_data[119]", "rsp1_data[120]", "rsp1_data[121]", "rsp1_data[122]", "rsp1_data[123]", "rsp1_data[124]", "rsp1_data[125]", "rsp1_data[126]", "rsp1_data[127]"]
reason = "bits 127 to 98 of a response word are zero, as the interface specification gives the response word"

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]",
         "west0_data[190]", "west0_data[191]", "west0_data[192]", "west0_data[193]", "west0_data[194]", "west0_data[195]", "west0_data[196]", "west0_data[197]", "west0_data[198]", "west0_data[199]", "west0_data[200]", "west0_data[201]", "west0_data[202]", "west0_data[203]", "west0_data[204]", "west0_data[205]", "west0_data[206]", "west0_data[207]", "west0_data[208]", "west0_data[209]", "west0_data[210]", "west0_data[211]", "west0_data[212]", "west0_data[213]", "west0_data[214]", "west0_data[215]", "west0_data[216]", "west0_data[217]", "west0_data[218]", "west0_data[219]", "west0_data[220]", "west0_data[221]", "west0_data[222]", "west0_data[223]", "west0_data[224]", "west0_data[225]", "west0_data[226]", "west0_data[227]", "west0_data[228]", "west0_data[229]", "west0_data[230]", "west0_data[231]", "west0_data[232]", "west0_data[233]", "west0_data[234]", "west0_data[235]", "west0_data[236]", "west0_data[237]", "west0_data[238]", "west0_data[239]", "west0_data[240]", "west0_data[241]", "west0_data[242]", "west0_data[243]", "west0_data[244]", "west0_data[245]", "west0_data[246]", "west0_data[247]", "west0_data[248]", "west0_data[249]", "west0_data[250]", "west0_data[251]", "west0_data[252]", "west0_data[253]", "west0_data[254]", "west0_data[255]",
         "west1_data[190]", "west1_data[191]", "west1_data[192]", "west1_data[193]", "west1_data[194]", "west1_data[195]", "west1_data[196]", "west1_data[197]", "west1_data[198]", "west1_data[199]", "west1_data[200]", "west1_data[201]", "west1_data[202]", "west1_data[203]", "west1_data[204]", "west1_data[205]", "west1_data[206]", "west1_data[207]", "west1_data[208]", "west1_data[209]", "west1_data[210]", "west1_data[211]", "west1_data[212]", "west1_data[213]", "west1_data[214]", "west1_data[215]", "west1_data[216]", "west1_data[217]", "west1_data[218]", "west1_data[219]", "west1_data[220]", "west1_data[221]", "west1_data[222]", "west1_data[223]", "west1_data[224]", "west1_data[225]", "west1_data[226]", "west1_data[227]", "west1_data[228]", "west1_data[229]", "west1_data[230]", "west1_data[231]", "west1_data[232]", "west1_data[233]", "west1_data[234]", "west1_data[235]", "west1_data[236]", "west1_data[237]", "west1_data[238]", "west1_data[239]", "west1_data[240]", "west1_data[241]", "west1_data[242]", "west1_data[243]", "west1_data[244]", "west1_data[245]", "west1_data[246]", "west1_data[247]", "west1_data[248]", "west1_data[249]", "west1_data[250]", "west1_data[251]", "west1_data[252]", "west1_data[253]", "west1_data[254]", "west1_data[255]"]
reason = "request bits 255 to 190 are ignored by the request word's layout, and HTRANS bit 0 only tells SEQ from NONSEQ, which the slave treats alike"

[[allow]]
what = "unread_input"
names = ["mem_fill_id[1]"]
reason = "a fill id is {bank, 0, miss slot}, so bit 1 of every id that the memory port sends is 0 and the host returns it unchanged; the original layout tool kept an input buffer on the port, OpenROAD leaves it unread"

# REGISTERS THAT SYNTHESIS RE-ENCODES
[[retimed]]
registers = ["u_memport.*"]
reason = "synthesis merges and re-encodes registers of the memory port, which the register-by-register comparison with the RTL cannot pair; sign-off's equiv check pairs the final netlist with the synthesized one, and the bank's own re-encoded registers are listed at the bank level"

[[retimed]]
registers = ["log_append_entry", "spine_valid", "spine_atomic", "fill_data", "bank_fill_valid", "bank_fill_req_credit", "bank_push_credit", "durable_valid", "durable_valid_epoch", "discard_done", "barrier_sent", "mem_rd_valid_q", "mem_wr_valid_q"]
reason = "registers of the sequencer and the memory port that drive a net of the top directly carry their module's path in the flat netlist and the net's name in the RTL as the comparison reads it, so they cannot be paired by name; the final netlist is proved equal to the RTL by the project's own equivalence run"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "bank/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped by the layout flow, which joins the test enable of the inferred clock gates to test_mode and stitches 32 chains, each a segment of the top's flops followed by one of a bank's four segments; the banks' scan inputs, tied in the synthesized netlist and driven by the top's segments after the stitch, reach only the test inputs of the bank's scan flops, which the bank level's own equivalence run proves unused with scan_en at 0"

# POWER
[power]
workload = "test=workload"

# FROZEN OUTLINE
# The die of the top's floorplan on the frozen RTL (run r30): 449.658 x
# 316.440 um, at 52.1% over both levels (signoff/pending, utilization).
[[goal]]
figure = "die_area_um2"
max = 142291
