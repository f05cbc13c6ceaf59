# zae_lane scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# clock
# In shift the top's root carries clk_test and every divider is bypassed, so both clock pins
# carry the test clock. The one on the clk_lane pin is named clk_lane here, because it keeps
# the bypass path's clock buffer as source latency, which sign-off takes only on a clock. The
# two are one clock in phase and are timed together.
create_clock -name clk_test -period 10000 [get_ports clk_core]
create_clock -name clk_lane -period 10000 [get_ports clk_lane]
set lane_offset [dict create slow 23 typical 18 fast 13]
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set_clock_latency -source [dict get $lane_offset $::env(SIGNOFF_ROLE)] [get_clocks clk_lane]
} else {
    set_clock_latency -source -late [dict get $lane_offset slow] [get_clocks clk_lane]
    set_clock_latency -source -early [dict get $lane_offset fast] [get_clocks clk_lane]
}

set_clock_uncertainty -setup 300 [get_clocks {clk_test clk_lane}]
set_clock_uncertainty -hold 10 [get_clocks {clk_test clk_lane}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan controls
# Shift holds both scan controls high.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank SRAM has a typical view only, which is read at every corner with 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# boundary
# The top drives clk_core from the matching delay's AND-OR cell, which the test clock passes
# on its bypass input, and clk_lane from a clock buffer, both LVT.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell AO22x2_ASAP7_75t_L -from_pin B1 -pin Y [get_ports clk_core]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk_lane]
set_load 10 [all_outputs]

# ports
# Every register shifts on clk_test, at the top as well, so each port gets 30% of the period
# outside the block. The chains' own ports are the ones that carry data in this mode.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set test_clock [at_mean_arrival clk_test]
set_input_delay {*}$test_clock -max 3000 $inputs
set_input_delay {*}$test_clock -min 0 $inputs
set_output_delay {*}$test_clock -max 3000 $outputs
set_output_delay {*}$test_clock -min 0 $outputs
