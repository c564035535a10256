# Sign-off configuration of the flat macro mvr
include = "signoff/mvr.limits.toml"
design = "design.json"

[files]
synth = "build/mvr/synth/mvr.v"
def = "build/mvr/final/mvr.def"
gds = "build/mvr/final/mvr.gds"

[[mode]]
name = "func"
sdc = ["constraints/mvr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvr_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"
