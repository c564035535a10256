# Sign-off configuration of the flat macro mvr
include = "signoff/mvr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/mvr.v"
def = "build/flow/final/mvr.def"
gds = "build/flow/final/mvr.gds"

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

# Bumps of the chip's flip-chip array over the block, each rail on a 43.2 x 40 um staggered pitch;
# each bump feeds its M9 strap at three points across its 16 um pad.
[power]
sources.VDD = [["M9", 10.160, 9.000], ["M9", 10.160, 10.000], ["M9", 10.160, 16.000], ["M9", 10.160, 44.000], ["M9", 10.160, 50.000], ["M9", 10.160, 56.000], ["M9", 10.160, 84.000], ["M9", 10.160, 90.000], ["M9", 10.160, 96.000], ["M9", 10.160, 124.000], ["M9", 10.160, 130.000], ["M9", 10.160, 136.000], ["M9", 53.360, 9.000], ["M9", 53.360, 10.000], ["M9", 53.360, 16.000], ["M9", 53.360, 44.000], ["M9", 53.360, 50.000], ["M9", 53.360, 56.000], ["M9", 53.360, 84.000], ["M9", 53.360, 90.000], ["M9", 53.360, 96.000], ["M9", 53.360, 124.000], ["M9", 53.360, 130.000], ["M9", 53.360, 136.000], ["M9", 96.560, 9.000], ["M9", 96.560, 10.000], ["M9", 96.560, 16.000], ["M9", 96.560, 44.000], ["M9", 96.560, 50.000], ["M9", 96.560, 56.000], ["M9", 96.560, 84.000], ["M9", 96.560, 90.000], ["M9", 96.560, 96.000], ["M9", 96.560, 124.000], ["M9", 96.560, 130.000], ["M9", 96.560, 136.000], ["M9", 139.760, 9.000], ["M9", 139.760, 10.000], ["M9", 139.760, 16.000], ["M9", 139.760, 44.000], ["M9", 139.760, 50.000], ["M9", 139.760, 56.000], ["M9", 139.760, 84.000], ["M9", 139.760, 90.000], ["M9", 139.760, 96.000], ["M9", 139.760, 124.000], ["M9", 139.760, 130.000], ["M9", 139.760, 136.000], ["M9", 182.960, 9.000], ["M9", 182.960, 10.000], ["M9", 182.960, 16.000], ["M9", 182.960, 44.000], ["M9", 182.960, 50.000], ["M9", 182.960, 56.000], ["M9", 182.960, 84.000], ["M9", 182.960, 90.000], ["M9", 182.960, 96.000], ["M9", 182.960, 124.000], ["M9", 182.960, 130.000], ["M9", 182.960, 136.000], ["M9", 226.160, 9.000], ["M9", 226.160, 10.000], ["M9", 226.160, 16.000], ["M9", 226.160, 44.000], ["M9", 226.160, 50.000], ["M9", 226.160, 56.000], ["M9", 226.160, 84.000], ["M9", 226.160, 90.000], ["M9", 226.160, 96.000], ["M9", 226.160, 124.000], ["M9", 226.160, 130.000], ["M9", 226.160, 136.000], ["M9", 269.360, 9.000], ["M9", 269.360, 10.000], ["M9", 269.360, 16.000], ["M9", 269.360, 44.000], ["M9", 269.360, 50.000], ["M9", 269.360, 56.000], ["M9", 269.360, 84.000], ["M9", 269.360, 90.000], ["M9", 269.360, 96.000], ["M9", 269.360, 124.000], ["M9", 269.360, 130.000], ["M9", 269.360, 136.000]]
sources.VSS = [["M9", 29.160, 24.000], ["M9", 29.160, 30.000], ["M9", 29.160, 36.000], ["M9", 29.160, 64.000], ["M9", 29.160, 70.000], ["M9", 29.160, 76.000], ["M9", 29.160, 104.000], ["M9", 29.160, 110.000], ["M9", 29.160, 116.000], ["M9", 72.360, 24.000], ["M9", 72.360, 30.000], ["M9", 72.360, 36.000], ["M9", 72.360, 64.000], ["M9", 72.360, 70.000], ["M9", 72.360, 76.000], ["M9", 72.360, 104.000], ["M9", 72.360, 110.000], ["M9", 72.360, 116.000], ["M9", 115.560, 24.000], ["M9", 115.560, 30.000], ["M9", 115.560, 36.000], ["M9", 115.560, 64.000], ["M9", 115.560, 70.000], ["M9", 115.560, 76.000], ["M9", 115.560, 104.000], ["M9", 115.560, 110.000], ["M9", 115.560, 116.000], ["M9", 158.760, 24.000], ["M9", 158.760, 30.000], ["M9", 158.760, 36.000], ["M9", 158.760, 64.000], ["M9", 158.760, 70.000], ["M9", 158.760, 76.000], ["M9", 158.760, 104.000], ["M9", 158.760, 110.000], ["M9", 158.760, 116.000], ["M9", 201.960, 24.000], ["M9", 201.960, 30.000], ["M9", 201.960, 36.000], ["M9", 201.960, 64.000], ["M9", 201.960, 70.000], ["M9", 201.960, 76.000], ["M9", 201.960, 104.000], ["M9", 201.960, 110.000], ["M9", 201.960, 116.000], ["M9", 245.160, 24.000], ["M9", 245.160, 30.000], ["M9", 245.160, 36.000], ["M9", 245.160, 64.000], ["M9", 245.160, 70.000], ["M9", 245.160, 76.000], ["M9", 245.160, 104.000], ["M9", 245.160, 110.000], ["M9", 245.160, 116.000]]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"
