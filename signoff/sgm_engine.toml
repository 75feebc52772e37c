# Seosan-SGM engine top: how the implementation meets the specification's limits
include = "signoff/sgm_engine.limits.toml"
design = "designs/sgm_engine.json"

[files]
synth = "build/top/synth/sgm_engine.v"
def = "build/top/final/sgm_engine.def"
gds = "build/top/final/sgm_engine.gds"

[[macro]]
name = "sgm_part"
lef = "build/part/views/sgm_part.lef"
gds = "build/part/final/sgm_part.gds"
lib = { slow = "build/part/views/sgm_part_slow.lib", typical = "build/part/views/sgm_part_typical.lib", fast = "build/part/views/sgm_part_fast.lib" }

[[macro]]
name = "sgm_pll"
lef = "views/sgm_pll.lef"
lib = { slow = "views/sgm_pll_slow.lib", typical = "views/sgm_pll_typical.lib", fast = "views/sgm_pll_fast.lib" }
model = ["models/sgm_pll_env.sv", "models/sgm_pll.v"]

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
sdc = ["constraints/sgm_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgm_engine/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# The bridge's AXI flops, 460 ps down the bridge's tree from core_clk_out
[[timing.clock]]
name = "bridge_clk"
modes = ["func"]
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 2.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rd_axi_*", "wr_axi_*", "ahb_*", "irq", "hresetn"]
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["hclk", "ref_clk", "rst_n", "bridge_rst_n", "core_clk_out"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
