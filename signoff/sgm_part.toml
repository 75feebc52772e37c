# Seosan-SGM partition: how the implementation meets the specification's limits
include = "signoff/sgm_part.limits.toml"
design = "designs/sgm_part.json"

[files]
synth = "build/part/synth/sgm_part.v"
def = "build/part/final/sgm_part.def"
gds = "build/part/final/sgm_part.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/sgm_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgm_part/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
