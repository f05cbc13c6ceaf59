# zae_top hold repair after the clock tree, with the fast corner alone
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# The SDC's port budgets count from the register nearest the mean clock arrival, which it
# picks as it is read, so the wires are estimated first. The SDC's set_load holds only once
# they are estimated again.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(ZAE_TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(ZAE_HOLD_COMMON_TCL)
set guard [zae_setup_guard]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# In top-cts-10 repair took hold TNS from -61.2 ns to -2.8 ns with 2,350 buffers, and then
# added 3,500 more without moving it. The cap stops it near there, and reaching the cap is
# an error (RSZ-0060) that must not end the session.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(ZAE_HOLD_BUFFER_PERCENT) -verbose} message]} {
  puts "zae_top: hold repair stopped: $message"
}
report_worst_slack -min -digits 1

# These were AXI4-Lite inputs and scan links into far clk_cfg flops, up to 82 ps short.
zae_hold_chains hold_$::env(RUN_LOG_NAME_STEM) $guard
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

detailed_placement
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
