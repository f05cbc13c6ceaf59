# zae_lane after the clock tree: subtree balance, port budgets against the built tree, then repair

# Free registers against gated ones
# Below each root buffer the builder makes one tree for the clock gates and another for the
# free registers, and leaves them unbalanced. In release-2 the gated flops came 30 to 55 ps
# after the free ones at SS (clk_core 137 to 193 ps from the pin), most of the lane's skew
# and of its crossing skew. Each tree below a root buffer gets pads until its flops meet
# the latest tree's.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc tree_flops {net} {
  set flops {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {$current eq "NULL"} continue
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[[$inst getMaster] isSequential]} {
        lappend flops "[$inst getName]/[[$term getMTerm] getName]"
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $flops
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach name $pins {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set pad_delay 25.0
set pads 0
estimate_parasitics -placement
foreach port {clk_core clk_lane} {
  set root [$block findInst ${port}_root_buf]
  set children {}
  foreach term [[[$root findITerm Y] getNet] getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set flops [tree_flops [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set flops [tree_flops [[$inst findITerm Y] getNet]]
    } else {
      continue
    }
    if {[llength $flops]} {
      set arrivals [lmap name $flops {get_property [get_pins $name] arrival_max_rise}]
      lappend children [list $term [mean_arrival $flops] [llength $flops] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
  }
  if {[llength $children] < 2} continue
  # The free tree's flops lie within a few picoseconds of each other and the gated ones
  # spread over some 40 ps, so the free tree aims at the middle of the gated spread, short
  # of lifting the latest flop.
  set target 0.0
  set latest 0.0
  foreach child $children {
    lassign $child term arrival count low high
    set target [expr {max($target, ($low + $high) / 2.0)}]
    set latest [expr {max($latest, $high)}]
  }
  foreach child $children {
    lassign $child term arrival count low high
    set needed [expr {max(0, int(floor(($target - ($low + $high) / 2.0) / $pad_delay + 0.25)))}]
    while {$needed > 0 && $high + $needed * $pad_delay > $latest} { incr needed -1 }
    puts [format "zae_lane: %s tree below %s, %d flops, %.1f to %.1f ps, %d pads" $port \
      [[$term getInst] getName] $count $low $high $needed]
    set net [$term getNet]
    set box [[$term getInst] getBBox]
    for {set i 0} {$i < $needed} {incr i} {
      set pad [odb::dbInst_create $block $pad_master ${port}_pad$pads]
      set pad_net [odb::dbNet_create $block ${port}_pad${pads}_clock]
      $pad_net setSigType CLOCK
      [$pad findITerm A] connect $net
      [$pad findITerm Y] connect $pad_net
      $pad setLocation [expr {[$box xMin] - [ord::microns_to_dbu [expr {0.6 * ($i + 1)}]]}] [$box yMin]
      $pad setPlacementStatus PLACED
      set net $pad_net
      incr pads
    }
    $term disconnect
    $term connect $net
  }
}
detailed_placement
estimate_parasitics -placement
foreach port {clk_core clk_lane} {
  set flops [tree_flops [[[$block findInst ${port}_root_buf] findITerm Y] getNet]]
  set arrivals [lmap name $flops {get_property [get_pins $name] arrival_max_rise}]
  puts [format "zae_lane: %s after %d pads, %d flops from %.1f to %.1f ps" $port $pads [llength $flops] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# The SDC counts port delays from the mean register clock arrival once the tree is built.
set ::clock_tree_built 1
source $::env(ZAE_LANE_SDC)

estimate_parasitics -placement

# The platform bars the HB delay cells with the other *xp* cells. Hold repair may use
# them, because each covers the 50 to 70 ps that the SRAM inputs and the crossings into
# clk_lane need with one cell in place of three or four buffers.
unset_dont_use [get_lib_cells */HB*]

# Scan enable and enable nets
# The clock gate clones join these nets after the placement's repair. In lane-4 a BUFx6f
# drove 101 scan enable pins: 278 ps of slew at SS on the placement estimate, 475 ps on the
# routed wire, against the 320 ps limit. A fanout cap and a slew margin split such nets here.
set_max_fanout 32 [current_design]
repair_design -slew_margin 40 -cap_margin 20
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
