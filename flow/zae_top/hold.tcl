# zae_top hold repair after the clock tree, with the fast corner alone
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

set ::clock_tree_built 1
source $::env(ZAE_TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_worst_slack -min -digits 1

detailed_placement
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
