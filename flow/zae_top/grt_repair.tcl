# zae_top timing repair at global route, with one corner loaded
# With both corners loaded a divided clock takes the slow latency up to its divider at the
# fast corner too, so every session loads one corner. The sessions (top.mk) repair setup at
# the slow corner, then hold in the functional mode at the fast and the slow corner, then
# hold in the shift mode, which no earlier step times, at both corners.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb $::env(ZAE_SDC_NAME)

# The SDC's port budgets count from the register nearest the mean clock arrival, which it
# picks as it is read, so the wires are estimated first. The SDC's set_load holds only once
# they are estimated again.
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(ZAE_TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source $::env(ZAE_HOLD_COMMON_TCL)
set guard [zae_setup_guard]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# A report session only reads the result of the others.
if {$::env(ZAE_REPAIR) eq "report"} {
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  exit
}
# The setup session also repairs slew on the global routes. In top-2 the input buffer of
# scan_in[25] drove its lane's pin at 394 ps of slew (limit 320) after the repair on
# placement estimates. The margin covers part of the 40 ps by which sign-off's setup fell
# short of this session's in top-route-13.
if {$::env(ZAE_REPAIR) eq "setup"} {
  set_max_fanout 32 [current_design]
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
} else {
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(ZAE_HOLD_BUFFER_PERCENT) -verbose} message]} {
    puts "zae_top: hold repair stopped: $message"
  }
  zae_hold_chains grt_$::env(RUN_LOG_NAME_STEM) $guard
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(RUN_LOG_NAME_STEM).rpt
check_placement

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
