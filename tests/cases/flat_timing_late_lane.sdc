# Lane functional constraints with clk_lane reaching its pin 250 ps after clk_core, as if the
# divider's delay were not matched at all
source constraints/zae_lane_func.sdc
set_clock_latency -source 250 [get_clocks clk_lane]
