include = "signoff/zae_lane.limits.toml"
design = "designs/zae_lane.json"

# clk_lane is the top's divide-by-four of clk_core, loaded in phase by the align pulse
related_clocks = [["clk_core", "clk_lane"], ["clk_test", "clk_lane"]]

[files]
synth = "build/zae_lane/results/asap7/zae_lane/base/1_2_yosys.v"
odb = "build/zae_lane/results/asap7/zae_lane/base/6_final.odb"
gds = "build/zae_lane/results/asap7/zae_lane/base/6_final.gds"

[[macro]]
name = "fakeram7_256x256"

# the zone table of the top, which the bench around the lane contains
[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/zae_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zae_lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "part of the partition's scan interface; the lane has no divider or clock mux for it to bypass"

# port budgets of the partition, derived in the specification's floorplan and timing budgets
[[timing.port]]
name = "ch_*"
modes = ["func"]
input_ns = [0.0, 2.690]
output_ns = [0.0, 2.890]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# the top's matching delay drives clk_core and a clock buffer clk_lane
[[timing.port]]
name = "clk_core"
driver = "AO22x2_ASAP7_75t_L"

[[timing.port]]
name = "clk_lane"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# in shift the test clock on the clk_lane pin carries its own name and source latency
[[timing.clock]]
name = "clk_lane"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]
