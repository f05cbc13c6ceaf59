# zae_top hold ECO on the routed database, with the fast corner alone
# The run copies the final database, its SDC and its extraction into the eco flow variant.
# Hold is repaired on the extracted parasitics, the old cells stay where they are, and only
# the nets of the new buffers are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
source $::env(ZAE_TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
source $::env(ZAE_HOLD_COMMON_TCL)
set guard [zae_setup_guard]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}

# Repair
remove_fillers
global_route -start_incremental
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(ZAE_HOLD_BUFFER_PERCENT) -verbose} message]} {
  puts "zae_top: hold repair stopped: $message"
}
zae_hold_chains eco $guard

# Only new cells move.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend moved $inst
    }
  }
}
detailed_placement
foreach inst $moved { $inst setPlacementStatus PLACED }
check_placement -verbose

# New buffers and resized cells lose the wires of their nets.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [[$inst getMaster] getName]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set added 0
foreach inst [$block getInsts] {
  if {![info exists before([$inst getName])]} { incr added }
}
puts "zae_top: $added cells added, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Routing, fill and supplies
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
