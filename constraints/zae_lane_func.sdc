# zae_lane functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 1176 [get_ports clk_core]
create_clock -name clk_lane -period 4704 [get_ports clk_lane]

# The top's divider drives clk_lane, and the matching delay on the clk_core branch takes
# back most of its delay, so clk_lane reaches its pin after clk_core by the offset below.
# Sign-off times each corner alone. The flow loads both corners in one session and repairs
# both modes from this file, so there the late latency is the slow offset and the early one
# the fast corner's shift offset, as in the shift constraints.
set lane_offset [dict create slow 48 typical 32 fast 24]
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set_clock_latency -source [dict get $lane_offset $::env(SIGNOFF_ROLE)] [get_clocks clk_lane]
} else {
    set_clock_latency -source -late [dict get $lane_offset slow] [get_clocks clk_lane]
    set_clock_latency -source -early 11 [get_clocks clk_lane]
}

set_clock_uncertainty -setup 35.3 [get_clocks clk_core]
set_clock_uncertainty -setup 141.2 [get_clocks clk_lane]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan controls
# The flow leaves scan_en and scan_mode free so that repair also sees the scan paths.
# Sign-off times this mode with both held low.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank SRAM has a typical view only, which is read at every corner with 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# boundary
# The top drives clk_core from the matching delay's AND-OR cell and clk_lane from a clock
# buffer, both LVT.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell AO22x2_ASAP7_75t_L -from_pin A1 -pin Y [get_ports clk_core]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk_lane]
set_load 10 [all_outputs]

# core side
# The top drives and captures these ports with registers at its lane tap, beside this block.
# 400 ps covers their clock-to-output or setup (60 ps), the top's buffer and wire (80 ps) and
# the 100 ps of skew allowed between the levels, with 160 ps to spare.
set core_inputs [get_ports {rst_n bk_* uc_* scan_en scan_mode scan_in*}]
set core_outputs [get_ports {sl_* st_* lr_active scan_out*}]
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 400 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 400 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# channel
# The top's channel budget is 2,590 ps outside its own pins, counted from the clock at this
# block's clk_lane pin. The top's port buffer and wire to the die edge take up to 100 ps more,
# so an input arrives 2,690 ps after the pin's edge. An output must also leave room for this
# block's own clock insertion, which lies between the pin and the mean register arrival that
# these delays count from. We allow 200 ps for it, which gives 2,890 ps.
set channel_inputs [get_ports -filter "direction == input" ch_*]
set channel_outputs [get_ports -filter "direction == output" ch_*]
set lane_clock [at_mean_arrival clk_lane]
set_input_delay {*}$lane_clock -max 2690 $channel_inputs
set_input_delay {*}$lane_clock -min 0 $channel_inputs
set_output_delay {*}$lane_clock -max 2890 $channel_outputs
set_output_delay {*}$lane_clock -min 0 $channel_outputs
