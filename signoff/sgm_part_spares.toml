# Seosan-SGM partition with spare groups (release 1.2): the routed partition of release 1.0 with
# spare cells in place of fill
include = "signoff/sgm_part.limits.toml"
design = "designs/sgm_part.json"

[files]
synth = "build/part/synth/sgm_part.v"
def = "build/part_spares/final/sgm_part.def"
gds = "build/part_spares/final/sgm_part.gds"

# The released partition's routed layout is the start. The stage adds spare groups in place of fill
# cells and routes only their tie nets.
[frozen]
start = "build/part/final/sgm_part.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "spare cells added to the routed partition of release 1.0, with nothing else changed"
# The check counts each added flop against the clock tree, though a spare flop's clock is on its
# group's tie net and no tree reaches it: the spare flops are listed by the names that its failure
# printed on the trial layout (runs/spares.rst).
except = [
    "spare_g00_sdfh", "spare_g01_sdfh", "spare_g02_sdfh", "spare_g03_sdfh", "spare_g04_sdfh",
    "spare_g05_sdfh", "spare_g06_sdfh", "spare_g07_sdfh", "spare_g08_sdfh", "spare_g09_sdfh",
    "spare_g10_sdfh", "spare_g11_sdfh", "spare_g12_sdfh", "spare_g13_sdfh", "spare_g14_sdfh",
    "spare_g15_sdfh", "spare_g16_sdfh", "spare_g17_sdfh", "spare_g18_sdfh", "spare_g19_sdfh",
    "spare_g20_sdfh", "spare_g21_sdfh", "spare_g22_sdfh", "spare_g23_sdfh", "spare_g24_sdfh",
    "spare_g25_sdfh", "spare_g26_sdfh", "spare_g27_sdfh", "spare_g28_sdfh", "spare_g29_sdfh",
    "spare_g30_sdfh", "spare_g31_sdfh", "spare_g32_sdfh", "spare_g33_sdfh", "spare_g34_sdfh",
    "spare_g35_sdfh", "spare_g36_sdfh", "spare_g37_sdfh", "spare_g38_sdfh"
]

# Size of the change (runs/spares.rst): 39 groups of eleven spares and a tie cell, nothing removed,
# resized or moved, and one tie net a group
[[goal]]
figure = "cells_added"
min = 468
max = 468

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 39
max = 39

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
