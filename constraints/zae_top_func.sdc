# zae_top functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 1176 [get_ports clk_core]

# Each divided clock is defined on the buffer after its divider's bypass mux, a gate after the
# divider register, so that the tree builder takes the buffer output as a root.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 \
    [get_pins u_clocking.u_cfg_clk_buf.u_buf/Y]
for {set k 0} {$k < 8} {incr k} {
    create_generated_clock -name clk_lane$k -source [get_ports clk_core] -divide_by 4 \
        [get_pins u_clocking.u_lane_clk_buf$k.u_buf/Y]
}

set_clock_uncertainty -setup 35.3 [get_clocks clk_core]
set_clock_uncertainty -setup 70.6 [get_clocks clk_cfg]
set_clock_uncertainty -setup 141.2 [get_clocks clk_lane*]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan controls
# scan_mode selects the root clock and bypasses the dividers, so it is held low in every
# run of this mode.
set_case_analysis 0 [get_ports scan_mode]

# scan_en is static in this mode. Sign-off holds it low. The flow leaves it free so that
# repair also sees the scan paths through the flops' scan muxes, and takes scan_en itself out
# of timing because its fanout to all eight lanes has no functional cycle to meet.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_false_path -from [get_ports scan_en]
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

# ingest and completion
set core_clock [at_mean_arrival clk_core]
set core_inputs [get_ports -filter "direction == input" {ing_* cpl_*}]
set core_outputs [get_ports -filter "direction == output" {ing_* cpl_*}]
set_input_delay {*}$core_clock -max 470 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 470 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# align
# div_align comes from the SoC clock generator with clk_core and gets the ingest budget.
set_input_delay {*}$core_clock -max 470 [get_ports div_align]
set_input_delay {*}$core_clock -min 0 [get_ports div_align]

# scan data
# The scan data ports are static in this mode and carry data only in shift, where they have
# most of a clk_test period. They are timed here on clk_core with 100 ps outside, so that
# every endpoint stays constrained and the flow, which leaves scan_en free, repairs the wires
# from the west and south edges to the lanes' scan pins without a functional budget to meet.
set_input_delay {*}$core_clock -max 100 [get_ports scan_in[*]]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core_clock -max 100 [get_ports scan_out[*]]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out[*]]

# configuration
set cfg_clock [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports -filter "direction == input" s_axil_*]
set cfg_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$cfg_clock -max 1180 $cfg_inputs
set_input_delay {*}$cfg_clock -min 0 $cfg_inputs
set_output_delay {*}$cfg_clock -max 1180 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0 $cfg_outputs

# channels
for {set k 0} {$k < 8} {incr k} {
    set lane_clock [at_mean_arrival clk_lane$k]
    set channel_inputs [get_ports -filter "direction == input" ch${k}_*]
    set channel_outputs [get_ports -filter "direction == output" ch${k}_*]
    set_input_delay {*}$lane_clock -max 2590 $channel_inputs
    set_input_delay {*}$lane_clock -min 0 $channel_inputs
    set_output_delay {*}$lane_clock -max 2590 $channel_outputs
    set_output_delay {*}$lane_clock -min 0 $channel_outputs
}

# asynchronous resets
# Every reset is synchronized in each domain that uses it, so its port has no clock. The bound
# of one core period keeps the wire to each synchronizer's first stage short, and hold is
# meaningless on an asynchronous input.
set reset_inputs [get_ports {rst_core_n rst_cfg_n rst_lane_n[*]}]
set_max_delay -ignore_clock_latency 1176 -from $reset_inputs
set_false_path -hold -from $reset_inputs
