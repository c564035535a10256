# Sign-off configuration of mvr_c64: mvr_c 1.0 (release 1.5's RTL, function, ports and period in the
# derivative's smaller outline) with each luma bank in two 256x64 macros. The top module is mvr; its design
# description designs/mvr_c64.json lists the split bank wrapper, and the flow settings flow/mvr_c64.mk lay
# it out into build/mvr_c64.
include = "signoff/mvr_c64.limits.toml"
design = "designs/mvr_c64.json"

# layout is the folder of the final layout; a run on a saved copy gives -D layout=FOLDER
# reference holds the pins and outline of mvr_c 1.0, rebuilt from its commit by flow/reference.mk
[vars]
layout = "build/mvr_c64/final"
netlist = "build/mvr_c64/synth"
reference = "build/reference/mvr_c_1_0"

[files]
synth = "$netlist/mvr.v"
def = "$layout/mvr.def"
gds = "$layout/mvr.gds"

# the grade of release 1.5: the core clock at 1.25 GHz
[[goal]]
figure = "period_ns"
max = 0.800

[[mode]]
name = "func"
sdc = ["constraints/mvr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvr_shift.sdc"]

# scan ports: in func they are held by case analysis, in shift they take a fifth of the 10 ns period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# functional ports keep their functional budgets in shift
[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "vec_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Bumps of the chip's flip-chip array over the block, as for mvr_c: each rail on a 43.2 x 40 um staggered
# pitch, each bump feeding its M9 strap at three points across its 16 um pad. The outline and the M8 and
# M9 straps are mvr_c's, so the list is mvr_c's, as flow/ir_estimate.tcl writes it for this outline
# (make flow-ir LEVEL=mvr_c64, power_sources.toml).
[power]
sources.VDD = [["M9", 10.160, 9.000], ["M9", 10.160, 10.000], ["M9", 10.160, 16.000], ["M9", 10.160, 44.000], ["M9", 10.160, 50.000], ["M9", 10.160, 56.000], ["M9", 10.160, 84.000], ["M9", 10.160, 90.000], ["M9", 10.160, 96.000], ["M9", 53.360, 9.000], ["M9", 53.360, 10.000], ["M9", 53.360, 16.000], ["M9", 53.360, 44.000], ["M9", 53.360, 50.000], ["M9", 53.360, 56.000], ["M9", 53.360, 84.000], ["M9", 53.360, 90.000], ["M9", 53.360, 96.000], ["M9", 96.560, 9.000], ["M9", 96.560, 10.000], ["M9", 96.560, 16.000], ["M9", 96.560, 44.000], ["M9", 96.560, 50.000], ["M9", 96.560, 56.000], ["M9", 96.560, 84.000], ["M9", 96.560, 90.000], ["M9", 96.560, 96.000], ["M9", 139.760, 9.000], ["M9", 139.760, 10.000], ["M9", 139.760, 16.000], ["M9", 139.760, 44.000], ["M9", 139.760, 50.000], ["M9", 139.760, 56.000], ["M9", 139.760, 84.000], ["M9", 139.760, 90.000], ["M9", 139.760, 96.000], ["M9", 182.960, 9.000], ["M9", 182.960, 10.000], ["M9", 182.960, 16.000], ["M9", 182.960, 44.000], ["M9", 182.960, 50.000], ["M9", 182.960, 56.000], ["M9", 182.960, 84.000], ["M9", 182.960, 90.000], ["M9", 182.960, 96.000], ["M9", 226.160, 9.000], ["M9", 226.160, 10.000], ["M9", 226.160, 16.000], ["M9", 226.160, 44.000], ["M9", 226.160, 50.000], ["M9", 226.160, 56.000], ["M9", 226.160, 84.000], ["M9", 226.160, 90.000], ["M9", 226.160, 96.000]]
sources.VSS = [["M9", 29.160, 24.000], ["M9", 29.160, 30.000], ["M9", 29.160, 36.000], ["M9", 29.160, 64.000], ["M9", 29.160, 70.000], ["M9", 29.160, 76.000], ["M9", 29.160, 104.000], ["M9", 29.160, 110.000], ["M9", 29.160, 114.780], ["M9", 72.360, 24.000], ["M9", 72.360, 30.000], ["M9", 72.360, 36.000], ["M9", 72.360, 64.000], ["M9", 72.360, 70.000], ["M9", 72.360, 76.000], ["M9", 72.360, 104.000], ["M9", 72.360, 110.000], ["M9", 72.360, 114.780], ["M9", 115.560, 24.000], ["M9", 115.560, 30.000], ["M9", 115.560, 36.000], ["M9", 115.560, 64.000], ["M9", 115.560, 70.000], ["M9", 115.560, 76.000], ["M9", 115.560, 104.000], ["M9", 115.560, 110.000], ["M9", 115.560, 114.780], ["M9", 158.760, 24.000], ["M9", 158.760, 30.000], ["M9", 158.760, 36.000], ["M9", 158.760, 64.000], ["M9", 158.760, 70.000], ["M9", 158.760, 76.000], ["M9", 158.760, 104.000], ["M9", 158.760, 110.000], ["M9", 158.760, 114.780], ["M9", 201.960, 24.000], ["M9", 201.960, 30.000], ["M9", 201.960, 36.000], ["M9", 201.960, 64.000], ["M9", 201.960, 70.000], ["M9", 201.960, 76.000], ["M9", 201.960, 104.000], ["M9", 201.960, 110.000], ["M9", 201.960, 114.780], ["M9", 245.160, 24.000], ["M9", 245.160, 30.000], ["M9", 245.160, 36.000], ["M9", 245.160, 64.000], ["M9", 245.160, 70.000], ["M9", 245.160, 76.000], ["M9", 245.160, 104.000], ["M9", 245.160, 110.000], ["M9", 245.160, 114.780]]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

[[allow]]
what = "constant_output"
names = ["vec_tdata[105]", "vec_tdata[106]", "vec_tdata[107]", "vec_tdata[108]", "vec_tdata[109]", "vec_tdata[110]", "vec_tdata[111]", "vec_tdata[112]", "vec_tdata[113]", "vec_tdata[114]", "vec_tdata[115]", "vec_tdata[116]", "vec_tdata[117]", "vec_tdata[118]", "vec_tdata[119]", "vec_tdata[120]", "vec_tdata[121]", "vec_tdata[122]", "vec_tdata[123]", "vec_tdata[124]", "vec_tdata[125]", "vec_tdata[126]", "vec_tdata[127]"]
reason = "the refined vector word's bits 127 to 105 are zero by the interface specification"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[15]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "desc_tdata[126]", "desc_tdata[127]"]
reason = "byte-address bits, write-data bits that no register holds, and the descriptor's reserved bits are ignored by the interface specification"

# APB handshake and resets
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_regs.acknowledge"]
reason = "request and acknowledge toggles of the APB handshake, each through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stages"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stages"]
reason = "APB reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.stages[1]", "u_core_reset.stages[1]"]
reason = "each domain's synchronized reset enters the other domain through two plain flops, so both ends of the handshake are reset together"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_address", "u_apb_bridge.request_data", "u_apb_bridge.request_upper", "u_apb_bridge.request_write"]
reason = "address and data are held from the request toggle until the acknowledge returns, and the core takes them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_error"]
reason = "the result is held from the acknowledge toggle until the next request, and the bridge takes it only after its synchronized acknowledge"

[[retimed]]
registers = ["u_scaler.negative*", "u_scaler.partial_minus*"]
reason = "synthesis rebuilds the sign handling of the scaler's partial products around these registers; the equivalence checker proves the placed netlist equal to the RTL in CI, and the final routed netlist in make signoff"

# The derivative takes mvr_c 1.0's place under the abstract the chip holds for it: ports, pin shapes and
# positions and the outline are mvr_c 1.0's, the memories, placement and routing inside are new.
[frozen]
start = "$reference/pins.def"
keep = ["pins", "outline"]
reason = "the chip connects mvr_c64 where it would connect mvr_c 1.0, at the same pins in the same outline"
