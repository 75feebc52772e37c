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

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode has no load inside the partition, which has no reset synchronizer to release; the top holds it in each mode"

# Port budgets against the partition's mean clock arrival (the plan, section Floorplan, partition ports)
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_ns = [-0.01, 0.25]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "vec_*"
input_ns = [-0.01, 0.25]
output_ns = [-0.06, 0.15]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_*"
input_ns = [-0.01, 0.25]
output_ns = [-0.06, 0.15]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "disp_*"
input_ns = [-0.01, 0.25]
output_ns = [-0.06, 0.15]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
input_ns = [-0.01, 0.25]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_ns = [-0.06, 0.15]
load_ff = 5.0

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"
