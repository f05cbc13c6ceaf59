# Lane functional constraints with a clock-path slew limit of 5 ps, which no clock tree meets
source constraints/zae_lane_func.sdc
set_max_transition 5 -clock_path [all_clocks]
