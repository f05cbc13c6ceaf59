# Seaward-ZAE lane partition: targets from the specification
kind = "block"
kit = "asap7"
cells = 40000

[timing]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.0353]

[[timing.clock]]
name = "clk_lane"
modes = ["func"]
period_ns = 4.704
uncertainty_ns = [0.010, 0.1412]

[[timing.clock]]
name = "clk_test"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram7_256x256 = 4.0

[[goal]]
figure = "bench_drain_rate_pct"
min = 99.0

# outline for 58% utilization of the final lane (cells, taps and SRAM over the core)
[[goal]]
figure = "die_area_um2"
min = 7650.0
max = 7950.0
