include = "signoff/zae_lane.limits.toml"
design = "designs/zae_lane.json"

# clk_lane is the top's divide-by-four of clk_core, loaded in phase by the align pulse
related_clocks = [["clk_core", "clk_lane"]]

[files]
synth = "build/zae_lane/results/asap7/zae_lane/base/1_2_yosys.v"
odb = "build/zae_lane/results/asap7/zae_lane/base/6_final.odb"
gds = "build/zae_lane/results/asap7/zae_lane/base/6_final.gds"

[[macro]]
name = "fakeram7_256x256"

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
