# Seaward-ZAE top level: targets from the specification
kind = "block"
kit = "asap7"
cells = 36000

[timing]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.0353]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.010, 0.0706]

[[timing.clock]]
name = "clk_lane*"
modes = ["func"]
period_ns = 4.704
uncertainty_ns = [0.010, 0.1412]

[[timing.clock]]
name = "clk_test"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ch*"
modes = ["func"]
input_ns = [0.0, 2.590]
output_ns = [0.0, 2.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 1.5

[[goal]]
figure = "bench_ingest_rate_pct"
min = 99.0
