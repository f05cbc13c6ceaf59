# zae_top clock tree: root at the west-edge entry, a tap at each lane, register trees

# The flow sources this file twice, as PRE_CTS_TCL ahead of the tree builder and as
# POST_CTS_TCL after it.
set block [ord::get_db_block]

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# Moves an instance's lower left corner to x y (um). Detailed placement legalizes it after.
proc put_near {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

if {![info exists ::zae_tree_started]} {
  set ::zae_tree_started 1

  # Clock wrapper cells
  # The floorplan marks them dont_touch so that placement keeps the matching delays, but the
  # tree builder must reconnect their inputs, so the mark is lifted here and put back after.
  set ::zae_clock_cells {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [string match "u_clocking.*" [$inst getName]]} {
      $inst setDoNotTouch 0
      lappend ::zae_clock_cells [$inst getName]
    }
  }

  # Root
  # The root mux goes to the clock entry at the west edge, in the mouth of the channel
  # between W0 and W1, so that every lane tap and the east end lie within about 520 um.
  set entry [lindex [[$block findBTerm clk_core] getBPins] 0]
  set entry_y [um [[lindex [$entry getBoxes] 0] yMin]]
  set west_edge [um [[[$block findInst u_lane5] getBBox] xMax]]
  set root [$block findInst u_clocking.u_root_mux.u_mux]
  put_near $root [expr {$west_edge + 2.0}] $entry_y

  # Lane taps
  # Each lane's divider, bypass mux, clock buffer and matching delay sit just north of the
  # lane's clock pins, so the tree reaches every lane at one tap and the two branches into
  # the lane are a few micrometres long.
  for {set k 0} {$k < 8} {incr k} {
    set lane [$block findInst u_lane$k]
    set pin [[$lane findITerm clk_lane] getBBox]
    set x [um [$pin xMin]]
    set y [expr {[um [[$lane getBBox] yMax]] + 2.0}]
    set row 0
    foreach inst [$block getInsts] {
      if {[string match "u_clocking.u_lane_div$k.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
        put_near $inst [expr {$x - 3.0}] [expr {$y + 0.54 * $row}]
        incr row
      }
    }
    set mux [$block findInst u_clocking.u_lane_mux$k.u_mux]
    put_near $mux $x $y
    put_near [$block findInst u_clocking.u_lane_clk_buf$k.u_buf] [expr {$x + 1.5}] $y
    put_near [$block findInst u_clocking.u_lane_core_delay$k.u_delay] [expr {$x + 1.5}] [expr {$y + 0.54}]
    # The divider's output inverter, which synthesis adds after the QN flop, goes with it.
    set divider_output [[[$mux findITerm A1] getNet] getFirstOutput]
    if {$divider_output ne "NULL" && ![[[$divider_output getInst] getMaster] isSequential]} {
      put_near [$divider_output getInst] [expr {$x - 1.5}] $y
    }
  }
  detailed_placement
  check_placement

  # The tree builder may move the root towards the centre of its sinks, so the root and the
  # lane taps are fixed where they now stand.
  $root setPlacementStatus FIRM
  foreach inst [$block getInsts] {
    if {[regexp {^u_clocking\.u_lane_(div|mux|clk_buf|core_delay)[0-7]\.} [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }

  # Zone-table SRAM
  # The tree builder would put the SRAM on a macro tree of its own and clock it well ahead of
  # the registers around it. It is taken off the tree here, with a note of the registers that
  # share its clock net, and hung on the leaf of the nearest one after.
  set ::zae_sram_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set pin [$inst findITerm clk]
    set registers {}
    foreach term [[$pin getNet] getITerms] {
      if {[[$term getMTerm] getSigType] eq "CLOCK" && [[[$term getInst] getMaster] isSequential]} {
        lappend registers [list [[$term getInst] getName] [[$term getMTerm] getName]]
      }
    }
    lappend ::zae_sram_pins [list $pin $registers]
    $pin disconnect
  }

  # Tree builder
  # Large buffers on M5 and above keep the insertion from the west-edge root to the far lanes
  # inside the budget. Non-default rules are left off, because repair after the tree stops on
  # them (ODB-0445).
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L -distance_between_buffers 60 \
    -sink_clustering_size 20 -sink_clustering_max_diameter 40]
  return
}

# Zone-table SRAM onto the register tree
foreach entry $::zae_sram_pins {
  lassign $entry pin registers
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach register $registers {
    lassign $register name clock_pin
    set inst [$block findInst $name]
    lassign [$inst getLocation] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [[$inst findITerm $clock_pin] getNet]
    }
  }
  $pin connect $best
  puts [format "zae_top: %s/clk joins %s, %.1f um away" [[$pin getInst] getName] [$best getName] \
    [um $best_distance]]
}

# Clock wrapper cells kept again
foreach name $::zae_clock_cells {
  [$block findInst $name] setDoNotTouch 1
}

# Repair against the built tree
# Port budgets count from the mean register clock arrival once the tree is built.
set ::clock_tree_built 1
source $::env(ZAE_TOP_SDC)

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
