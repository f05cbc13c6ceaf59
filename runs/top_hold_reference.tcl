# Probe of the top's port budgets (runs/top_hold_reference.rst)
# One ORFS session of the ECO's extracted database at the corner that CORNERS names, with the
# SDC that ZAE_TOP_SDC names, read either ahead of the extraction (ZAE_PROBE_ORDER=sdc_first,
# as the repair sessions did before d50508d) or after it (spef_first, as sign-off reads it).
# It prints the register that at_mean_arrival took as each clock's reference, that register's
# arrival against the mean of all registers on the extraction, the worst hold slack, the worst
# from the AXI4-Lite inputs, and the number of endpoints under 0 ps of hold.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ZAE_ECO_IN) $::env(ZAE_SDC_NAME)
set spef $::env(RESULTS_DIR)/eco.spef
set order $::env(ZAE_PROBE_ORDER)
if {$order ni {sdc_first spef_first}} { error "probe: unknown order $order" }
if {$order eq "spef_first"} { read_spef $spef }
set ::clock_tree_built 1
source $::env(ZAE_TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# Arrivals are read from the search, which the path query brings up to date.
sta::worst_slack_cmd max
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set pin $::clock_arrival::chosen($key)
  set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $at $clock]} { error "probe: no arrival of $clock at $label: $at" }
  set arrival [expr {[lindex [dict values [dict get $at $clock]] 0] * 1e12}]
  set mean [expr {[mean_clock_arrival $clock] * [sta::time_ui_sta 1.0] * 1e12}]
  puts [format "probe: %s %s reference %s arrives %.1f ps, mean %.1f ps, %+.1f ps off" \
    $order $clock $label $arrival $mean [expr {$arrival - $mean}]]
}
set worst [sta::worst_slack_cmd min]
set paths [find_timing_paths -path_delay min -from [get_ports s_axil_*] -group_path_count 1 -endpoint_path_count 1]
set axil [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e12 : "none"}]
set misses [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
puts [format "probe: %s worst hold %.1f ps, from s_axil_* %s ps, %d endpoints under 0 ps" \
  $order [expr {$worst * 1e12}] [expr {$axil eq "none" ? $axil : [format %.1f $axil]}] $misses]
