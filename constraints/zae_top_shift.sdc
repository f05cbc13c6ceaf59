# zae_top scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# clocks
# scan_mode puts clk_test at the root and bypasses every divider, so every register of the
# top and of the lanes shifts on clk_test.
create_clock -name clk_test -period 10000 [get_ports clk_test]

set_clock_uncertainty -setup 300 [get_clocks clk_test]
set_clock_uncertainty -hold 10 [get_clocks clk_test]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan controls
# scan_mode selects clk_test at the root mux and bypasses the dividers in this mode.
set_case_analysis 1 [get_ports scan_mode]
# The flow leaves scan_en free so that repair also sees the capture paths, and sign-off
# holds it high to time the chains.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 1 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The zone-table SRAM has a typical view only, which is read at every corner with 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ports
# The tester drives and samples every port on clk_test. A fifth of the period outside the
# block leaves the chains' port paths most of the cycle.
set test_clock [at_mean_arrival clk_test]
set test_inputs [get_ports -filter "direction == input" {ing_* cpl_* s_axil_* ch* div_align scan_en scan_in[*]}]
set test_outputs [all_outputs]
set_input_delay {*}$test_clock -max 2000 $test_inputs
set_input_delay {*}$test_clock -min 0 $test_inputs
set_output_delay {*}$test_clock -max 2000 $test_outputs
set_output_delay {*}$test_clock -min 0 $test_outputs

# asynchronous resets
# Every reset is synchronized in each domain that uses it, so its port has no clock. The bound
# of one clk_test period keeps the wire to each synchronizer's first stage short, and hold is
# meaningless on an asynchronous input.
set reset_inputs [get_ports {rst_core_n rst_cfg_n rst_lane_n[*]}]
set_max_delay -ignore_clock_latency 10000 -from $reset_inputs
set_false_path -hold -from $reset_inputs
