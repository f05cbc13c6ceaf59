# Stage report: slack per clock at both corners, area, Vt mix and the worst paths
source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(ZAE_REPORT_STAGE)
set database $::env(ZAE_REPORT_DATABASE)
load_design $database [file tail [lindex [find_sdc_file $database] 1]]

# The stage SDC carries the budgets that the flow last used. After the tree, clocks are
# propagated as in sign-off.
if {$stage in {cts grt route finish}} {
  set_propagated_clock [all_clocks]
}
if {$stage in {route finish} && [file exists $::env(RESULTS_DIR)/6_final.spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} elseif {$stage eq "grt"} {
  # Guides read back carry no parasitics, so the route is made again.
  source $::env(FASTROUTE_TCL)
  global_route
  estimate_parasitics -global_routing
} elseif {$stage ni {synth floorplan}} {
  estimate_parasitics -placement
}

# Worst slack of a clock's endpoints and the sum of the negative ones.
proc slack_sum {group delay corner} {
  set worst [lindex [find_timing_paths -path_group $group -path_delay $delay -corner $corner] 0]
  if {$worst eq ""} {
    return {nan nan}
  }
  # A second search frees the first one's paths.
  set worst [$worst slack]
  set total 0.0
  foreach path_end [find_timing_paths -path_group $group -path_delay $delay -corner $corner \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [$path_end slack]}]
  }
  return [list [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}

set report [open $::env(REPORTS_DIR)/zae_$stage.rpt w]
set summary [list "stage $stage, input signature $::env(ZAE_REPORT_INPUTS)"]
puts $report [lindex $summary 0]

# slack per clock
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  lassign [slack_sum $clock max slow] wns tns
  lassign [slack_sum $clock min fast] hold_fast hold_fast_total
  lassign [slack_sum $clock min slow] hold_slow hold_slow_total
  set line [format "%-10s setup slow WNS %8.1f TNS %10.1f   hold fast WNS %7.1f TNS %9.1f   hold slow WNS %7.1f" \
              $clock $wns $tns $hold_fast $hold_fast_total $hold_slow]
  puts $report $line
  lappend summary $line
}

# area and utilization
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} $name]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
      dict incr flavours $flavour
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set line [format "cells %d  cell area %.1f um2  taps %.1f um2  macro %.1f um2  core %.1f um2  utilization %.1f%%" \
            $cells $cell_area $tap_area $macro_area $core_area $utilization]
puts $report $line
lappend summary $line
set mix {}
dict for {flavour count} $flavours {
  lappend mix [format "%s %.1f%%" $flavour [expr {100.0 * $count / $cells}]]
}
puts $report "Vt mix: [join $mix {, }]"
lappend summary "Vt mix: [join $mix {, }]"

close $report

# worst paths
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 \
  -format end -digits 1 >> $::env(REPORTS_DIR)/zae_$stage.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $::env(REPORTS_DIR)/zae_$stage.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 1 >> $::env(REPORTS_DIR)/zae_$stage.rpt

# Register paths alone, since scan_en reaches every flop in the flow's own mode.
foreach clock [all_clocks] {
  report_checks -path_delay max -corner slow -path_group [get_name $clock] -from [all_registers] \
    -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
    >> $::env(REPORTS_DIR)/zae_$stage.rpt
}

foreach line $summary {
  puts $line
}
puts "report: $::env(REPORTS_DIR)/zae_$stage.rpt"
