# zae_top clock tree: designed clk_core trunk from the west-edge root, taps at the lanes, register trees

# The flow sources this file twice, as PRE_CTS_TCL ahead of the tree builder and as
# POST_CTS_TCL after it. Hooks run inside a procedure, so shared state lives in ::zae_clock.
set block [ord::get_db_block]

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

proc put_near {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A clock buffer at x y (um) with a new output net of the same name.
proc clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  put_near $inst $x $y
  return $inst
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Mean slow-corner arrival (ps) of the rising clock at a list of pins, by name.
proc mean_arrival {pins {clock_name clk_core}} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach name $pins {
    set vertex [lindex [[get_pins $name] vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
      if {$clock ne $clock_name || ![dict exists $corners slow]} continue
      set sum [expr {$sum + [dict get $corners slow]}]
      incr count
    }
  }
  if {$count == 0} { error "zae_top: no $clock_name arrival at [lindex $pins 0]" }
  return [expr {$sum / $count * 1e12}]
}

# Puts count buffers ahead of an input pin, named after prefix.
proc pad_input {input prefix count} {
  set net [$input getNet]
  lassign [centre [$input getInst]] x y
  set first [llength [lsearch -all -glob [dict get $::zae_clock pads] "${prefix}_pad*"]]
  for {set i $first} {$i < $first + $count} {incr i} {
    set pad [clock_buffer "${prefix}_pad$i" $::zae_clock_pad_cell [expr {$x - 0.6 * ($i + 1)}] $y]
    [$pad findITerm A] connect $net
    set net [[$pad findITerm Y] getNet]
    dict lappend ::zae_clock pads [$pad getName]
  }
  move_pin $input $net
}

# Late slow-corner arrival (ps) of the rising clock at a pin.
proc late_arrival {name clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $name] vertices] 0]
  return [expr {[dict get [::clock_arrival::edges $vertex rise max] [list $clock slow rise]] * 1e12}]
}

# The divider's next-state logic goes with its flops: every cell whose outputs only reach
# the divider is moved beside it, so that its QN and D wires stay short.
proc move_divider {flops x y} {
  set group $flops
  set row 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $group {
      foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [[$term getMTerm] getName] eq "CLK"} continue
        set net [$term getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set cell [$driver getInst]
        if {$cell in $group || [[$cell getMaster] isSequential] || [$cell isDoNotTouch]} continue
        set inside 1
        foreach output [$cell getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          foreach load [[$output getNet] getITerms] {
            if {$load ne $output && [$load getInst] ni $group} { set inside 0 }
          }
        }
        if {!$inside} continue
        put_near $cell [expr {$x - 6.0}] [expr {$y + 0.27 * $row}]
        incr row
        lappend group $cell
        set changed 1
      }
    }
  }
}

if {![info exists ::zae_clock]} {
  set ::zae_clock [dict create pads {} taps {} regions {}]
  set side_buffers {}
  source /opt/signoff/sdc.tcl

  # Clock wrapper cells
  # They are dont_touch from the floorplan. The mark is lifted while their inputs move to
  # the taps, and set again before the tree builder runs.
  set wrapper_cells {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [string match "u_clocking.*" [$inst getName]]} {
      $inst setDoNotTouch 0
      lappend wrapper_cells $inst
    }
  }

  set root [$block findInst u_clocking.u_root_mux.u_mux]
  set root_net [[$root findITerm Y] getNet]
  set entry [lindex [[$block findBTerm clk_core] getBPins] 0]
  set entry_y [um [[lindex [$entry getBoxes] 0] yMin]]
  put_near $root 1.0 $entry_y

  # Zone-table SRAM off the tree
  # The builder would give it a macro tree of its own. It is hung on the nearest register
  # leaf after the tree is built.
  set ::zae_sram_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set pin [$inst findITerm clk]
    lappend ::zae_sram_pins $pin
    $pin disconnect
  }

  # Clock gates
  source $::env(ZAE_CLOCK_GATES_TCL)

  # Trunk
  # BUFx24 about every 130 um, one branch east along the south lanes' north edges and one
  # north along the west lanes' east edges. The estimate takes clock wires on M5. At 65 um
  # the buffers' own delay set the trunk's, and halving their number took 24 ps off the
  # west branch (top-cts-9 database, SS).
  set trunk_cell BUFx24_ASAP7_75t_L
  set trunk_root [clock_buffer clk_trunk_root_south $trunk_cell 3.0 $entry_y]
  move_pin [$trunk_root findITerm A] $root_net
  set west_root [clock_buffer clk_trunk_root_west $trunk_cell 3.0 [expr {$entry_y + 1.08}]]
  [$west_root findITerm A] connect $root_net
  set trunk [list $trunk_root $west_root]

  set south_y [expr {[um [[[$block findInst u_lane0] getBBox] yMax]] + 3.5}]
  set previous $trunk_root
  set i 0
  foreach x {112 252 385} {
    set buffer [clock_buffer clk_trunk_south$i $trunk_cell $x $south_y]
    [$buffer findITerm A] connect [[$previous findITerm Y] getNet]
    lappend trunk $buffer
    set previous $buffer
    incr i
  }

  set west_x [expr {[um [[[$block findInst u_lane4] getBBox] xMax]] + 3.0}]
  set previous $west_root
  set i 0
  foreach y {268 400 532} {
    set buffer [clock_buffer clk_trunk_west$i $trunk_cell $west_x $y]
    [$buffer findITerm A] connect [[$previous findITerm Y] getNet]
    lappend trunk $buffer
    set previous $buffer
    incr i
  }

  # Lane taps
  # Each lane's divider, bypass mux, clock buffer and matching delay sit just north of the
  # lane's clock pins and hang on one tap buffer, so the two branches into the lane are a
  # few micrometres long and differ only by the divider path.
  for {set k 0} {$k < 8} {incr k} {
    set lane [$block findInst u_lane$k]
    set x [um [[[$lane findITerm clk_lane] getBBox] xMin]]
    set y [expr {[um [[$lane getBBox] yMax]] + 2.0}]
    set tap [clock_buffer clk_tap_lane$k BUFx8_ASAP7_75t_L [expr {$x - 6.0}] $y]
    set tap_net [[$tap findITerm Y] getNet]
    set row 0
    set flops {}
    foreach inst [$block getInsts] {
      if {[string match "u_clocking.u_lane_div$k.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
        put_near $inst [expr {$x - 3.0}] [expr {$y + 0.54 * $row}]
        move_pin [$inst findITerm CLK] $tap_net
        lappend flops $inst
        incr row
      }
    }
    move_divider $flops $x $y
    set mux [$block findInst u_clocking.u_lane_mux$k.u_mux]
    put_near $mux $x $y
    move_pin [$mux findITerm B1] $tap_net
    put_near [$block findInst u_clocking.u_lane_clk_buf$k.u_buf] [expr {$x + 1.5}] $y
    set delay [$block findInst u_clocking.u_lane_core_delay$k.u_delay]
    put_near $delay [expr {$x + 1.5}] [expr {$y + 0.54}]
    put_near [$block findInst u_clocking.u_lane_core_delay$k.u_delay_buf1] $x [expr {$y + 0.54}]
    put_near [$block findInst u_clocking.u_lane_core_delay$k.u_delay_buf2] [expr {$x + 0.75}] [expr {$y + 1.08}]
    set delay_first [$block findInst u_clocking.u_lane_core_delay$k.u_delay_buf0]
    put_near $delay_first [expr {$x - 1.5}] [expr {$y + 0.54}]
    move_pin [$delay_first findITerm A] $tap_net
    move_pin [$delay findITerm B1] $tap_net
    # The divider's output inverter, which synthesis adds after the QN flop, goes with it.
    set divider_output [[[$mux findITerm A1] getNet] getFirstOutput]
    if {$divider_output ne "NULL" && ![[[$divider_output getInst] getMaster] isSequential]} {
      put_near [$divider_output getInst] [expr {$x - 1.5}] $y
    }
    dict set ::zae_clock taps $tap lane$k
  }

  # Configuration clock
  # The clk_cfg divider goes to the middle of its registers, with its own tap. The AXI4-Lite
  # registers sit apart at the east edge beside their ports, and in top-route-12 the builder
  # served them from one leaf about 210 um away: 260.9 ps of clock-pin slew at TT against
  # 60 ps. The registers are split in two by 2-means on their positions. A group more than
  # 120 um from the main one gets a tap of its own at its centre, reached through BUFx12f
  # links at most 110 um apart.
  set cfg_buffer [$block findInst u_clocking.u_cfg_clk_buf.u_buf]
  set cfg_net [[$cfg_buffer findITerm Y] getNet]
  set cfg_sinks {}
  foreach term [$cfg_net getITerms] {
    if {[$term isOutputSignal]} continue
    lassign [centre [$term getInst]] x y
    lappend cfg_sinks [list $term $x $y]
  }
  proc group_centre {members} {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set size [expr {max(1, [llength $members])}]
    return [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
  }
  set seeds [list [group_centre $cfg_sinks]]
  set farthest 0.0
  foreach sink $cfg_sinks {
    set distance [expr {abs([lindex $sink 1] - [lindex $seeds 0 0]) + abs([lindex $sink 2] - [lindex $seeds 0 1])}]
    if {$distance > $farthest} {
      set farthest $distance
      set far_seed [lrange $sink 1 2]
    }
  }
  lappend seeds $far_seed
  for {set pass 0} {$pass < 10} {incr pass} {
    set cfg_groups [list {} {}]
    foreach sink $cfg_sinks {
      lassign $sink term x y
      set d0 [expr {abs($x - [lindex $seeds 0 0]) + abs($y - [lindex $seeds 0 1])}]
      set d1 [expr {abs($x - [lindex $seeds 1 0]) + abs($y - [lindex $seeds 1 1])}]
      lset cfg_groups [expr {$d1 < $d0}] end+1 $sink
    }
    set seeds [list [group_centre [lindex $cfg_groups 0]] [group_centre [lindex $cfg_groups 1]]]
  }
  if {[llength [lindex $cfg_groups 1]] > [llength [lindex $cfg_groups 0]]} {
    set cfg_groups [lreverse $cfg_groups]
    set seeds [lreverse $seeds]
  }
  lassign [lindex $seeds 0] x y
  lassign [lindex $seeds 1] far_x far_y
  set cfg_far_members {}
  if {[llength [lindex $cfg_groups 1]] && abs($far_x - $x) + abs($far_y - $y) > 120.0} {
    set cfg_near_members [lindex $cfg_groups 0]
    set cfg_far_members [lindex $cfg_groups 1]
  } else {
    set cfg_near_members $cfg_sinks
    lassign [group_centre $cfg_sinks] x y
  }
  set divider [$block findInst {u_clocking.u_cfg_div.clk_out$_SDFF_PP0_}]
  put_near $divider [expr {$x - 3.0}] $y
  move_divider [list $divider] $x $y
  set mux [$block findInst u_clocking.u_cfg_mux.u_mux]
  put_near $mux $x $y
  put_near $cfg_buffer [expr {$x + 1.5}] $y
  set divider_output [[[$mux findITerm A1] getNet] getFirstOutput]
  if {![[[$divider_output getInst] getMaster] isSequential]} {
    put_near [$divider_output getInst] [expr {$x - 1.5}] $y
  }
  # The clock buffer drives one tap at the middle of the registers, below which the tree
  # builder works. Left to itself, the builder rooted two subtrees up to 270 um away and the
  # BUFx4 drove both wires (101 ps at FF in top-cts-6).
  set cfg_tap [clock_buffer clk_tap_cfg BUFx12f_ASAP7_75t_L [expr {$x + 3.0}] $y]
  set cfg_tap_net [[$cfg_tap findITerm Y] getNet]
  foreach member $cfg_near_members { move_pin [lindex $member 0] $cfg_tap_net }
  [$cfg_tap findITerm A] connect $cfg_net
  set ::zae_clock_cfg_net [list [$cfg_tap_net getName]]
  set cfg_taps [list $cfg_tap cfg $cfg_near_members]
  set cfg_links {}
  if {[llength $cfg_far_members]} {
    set core_box [$block getCoreArea]
    set far_x [expr {min($far_x, [um [$core_box xMax]] - 4.0)}]
    set start_x [expr {$x + 3.0}]
    set length [expr {abs($far_x - $start_x) + abs($far_y - $y)}]
    set links [expr {int(ceil($length / 110.0)) - 1}]
    set net $cfg_net
    for {set i 1} {$i <= $links} {incr i} {
      # along an L, east or west first and then north or south
      set along [expr {$length * $i / ($links + 1)}]
      set run_x [expr {abs($far_x - $start_x)}]
      if {$along <= $run_x} {
        set link_x [expr {$start_x + ($far_x > $start_x ? $along : -$along)}]
        set link_y $y
      } else {
        set link_x $far_x
        set link_y [expr {$y + ($far_y > $y ? 1 : -1) * ($along - $run_x)}]
      }
      set link [clock_buffer clk_cfg_link$i BUFx12f_ASAP7_75t_L $link_x [expr {$link_y + 1.08}]]
      [$link findITerm A] connect $net
      set net [[$link findITerm Y] getNet]
      lappend cfg_links $link
    }
    set cfg_far_tap [clock_buffer clk_tap_cfg_far BUFx12f_ASAP7_75t_L $far_x $far_y]
    [$cfg_far_tap findITerm A] connect $net
    set cfg_far_net [[$cfg_far_tap findITerm Y] getNet]
    foreach member $cfg_far_members { move_pin [lindex $member 0] $cfg_far_net }
    lappend ::zae_clock_cfg_net [$cfg_far_net getName]
    lappend cfg_taps $cfg_far_tap cfg_far $cfg_far_members
    lappend cfg_links $cfg_far_tap
    puts [format "zae_top: clk_cfg split, %d registers at %.1f %.1f and %d at %.1f %.1f, %d links" \
      [llength $cfg_near_members] $x $y [llength $cfg_far_members] $far_x $far_y $links]
  }
  set cfg_pins [list [$divider findITerm CLK] [$mux findITerm B1]]

  # Register regions
  # The top's own registers are split into twelve regions by k-means on their positions.
  # Each region gets a tap buffer at its centre, and the tree builder makes a tree below it.
  set sinks {}
  foreach term [$root_net getITerms] {
    if {[$term isOutputSignal] || [$term getInst] in $trunk} continue
    lassign [centre [$term getInst]] x y
    lappend sinks [list $term $x $y]
  }
  set sinks [lsort -real -index 1 $sinks]
  set region_count 12
  set centres {}
  for {set r 0} {$r < $region_count} {incr r} {
    lappend centres [lrange [lindex $sinks [expr {int(($r + 0.5) * [llength $sinks] / $region_count)}]] 1 2]
  }
  for {set pass 0} {$pass < 15} {incr pass} {
    array unset group
    foreach sink $sinks {
      lassign $sink term x y
      set best 0
      set best_distance 1e18
      set r 0
      foreach point $centres {
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $r
        }
        incr r
      }
      lappend group($best) $sink
    }
    set centres {}
    for {set r 0} {$r < $region_count} {incr r} {
      if {![info exists group($r)]} { set group($r) {} }
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $group($r) {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      set size [expr {max(1, [llength $group($r)])}]
      lappend centres [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
    }
  }

  set notch_x [expr {$::env(ZAE_NOTCH_X) * [um [[$block getDieArea] xMax]]}]
  set notch_y [expr {$::env(ZAE_NOTCH_Y) * [um [[$block getDieArea] yMax]]}]
  set region_nets {}
  for {set r 0} {$r < $region_count} {incr r} {
    set members $group($r)
    if {![llength $members]} continue
    lassign [lindex $centres $r] x y
    if {$x > $notch_x && $y > $notch_y} { set y [expr {$notch_y - 2.0}] }
    foreach lane [$block getInsts] {
      if {![[$lane getMaster] isBlock]} continue
      set box [$lane getBBox]
      if {$x > [um [$box xMin]] && $x < [um [$box xMax]] && $y > [um [$box yMin]] && $y < [um [$box yMax]]} {
        set y [expr {[um [$box yMax]] + 3.0}]
      }
    }
    set tap [clock_buffer clk_tap_region$r BUFx12f_ASAP7_75t_L $x $y]
    set tap_net [[$tap findITerm Y] getNet]
    set pins {}
    foreach sink $members {
      set term [lindex $sink 0]
      move_pin $term $tap_net
      # A gate's flops count in the region's arrival, in place of the gate itself.
      if {[string match ICG* [[[$term getInst] getMaster] getName]]} {
        foreach gated [[[[$term getInst] findITerm GCLK] getNet] getITerms] {
          if {[$gated isInputSignal]} { lappend pins "[[$gated getInst] getName]/[[$gated getMTerm] getName]" }
        }
        continue
      }
      lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    lappend region_nets [$tap_net getName]
    dict set ::zae_clock taps $tap region$r
    dict set ::zae_clock regions region$r $pins
    puts [format "zae_top: region %d, %d registers, tap at %.1f %.1f" $r [llength $members] $x $y]
  }

  # Taps onto the trunk
  # Lane taps hang on the nearest trunk node. Region taps are early in any case, so they
  # hang on a side buffer at their node and leave the trunk wires lightly loaded.
  dict for {tap name} [dict get $::zae_clock taps] {
    lassign [centre $tap] x y
    set best ""
    set best_distance 1e18
    foreach buffer $trunk {
      lassign [centre $buffer] trunk_x trunk_y
      set distance [expr {abs($x - $trunk_x) + abs($y - $trunk_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $buffer
      }
    }
    set net [[$best findITerm Y] getNet]
    if {[string match region* $name]} {
      set side [$block findInst [$best getName]_side]
      if {$side eq "NULL"} {
        lassign [centre $best] trunk_x trunk_y
        set side [clock_buffer [$best getName]_side BUFx12f_ASAP7_75t_L $trunk_x [expr {$trunk_y + 1.5}]]
        [$side findITerm A] connect $net
        lappend side_buffers $side
      }
      set net [[$side findITerm Y] getNet]
    }
    [$tap findITerm A] connect $net
    puts [format "zae_top: %s on %s, %.1f um" [$tap getName] [$net getName] $best_distance]
  }

  # The clk_cfg divider needs no pads. It hung on its trunk node directly, and in
  # top-route-12 its clock pin read 139 ps of slew at TT at the end of that wire (limit 60).
  # A BUFx12f feed at the node now drives the wire to the divider and its bypass mux.
  lassign [centre [[lindex $cfg_pins 0] getInst]] x y
  set best_distance 1e18
  foreach buffer $trunk {
    lassign [centre $buffer] trunk_x trunk_y
    set distance [expr {abs($x - $trunk_x) + abs($y - $trunk_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $buffer
    }
  }
  lassign [centre $best] trunk_x trunk_y
  set cfg_feed [clock_buffer clk_cfg_feed BUFx12f_ASAP7_75t_L $trunk_x [expr {$trunk_y + 3.24}]]
  [$cfg_feed findITerm A] connect [[$best findITerm Y] getNet]
  foreach pin $cfg_pins { move_pin $pin [[$cfg_feed findITerm Y] getNet] }
  lappend cfg_links $cfg_feed
  puts [format "zae_top: clk_cfg divider fed from %s, %.1f um" [$best getName] $best_distance]

  # Every trunk buffer must drive a tap, a side buffer, the clk_cfg feed or the next trunk
  # buffer. In release-2 the last south buffer was nearer to no tap than another node, and
  # drove nothing.
  set clock_loads [concat $trunk $side_buffers $cfg_feed [dict keys [dict get $::zae_clock taps]]]
  foreach buffer $trunk {
    set driven 0
    foreach term [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$term isInputSignal] && [$term getInst] in $clock_loads} { incr driven }
    }
    if {!$driven} { error "zae_top: trunk buffer [$buffer getName] drives no tap or trunk buffer" }
    puts "zae_top: trunk buffer [$buffer getName] drives $driven clock cells"
  }

  # The clk_cfg taps join the tap equalization below, with their own clock, once the other
  # taps hang on the trunk.
  foreach {tap name members} $cfg_taps {
    set pins {}
    foreach member $members {
      set term [lindex $member 0]
      if {[string match ICG* [[[$term getInst] getMaster] getName]]} {
        foreach gated [[[[$term getInst] findITerm GCLK] getNet] getITerms] {
          if {[$gated isInputSignal]} { lappend pins "[[$gated getInst] getName]/[[$gated getMTerm] getName]" }
        }
        continue
      }
      if {![[[$term getInst] getMaster] isSequential]} continue
      lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    dict set ::zae_clock taps $tap $name
    dict set ::zae_clock regions $name $pins
  }

  # Mode-select repeaters
  # scan_mode and its inverse select the clock at the root mux, the clk_cfg mux and every
  # lane's mux and matching delay. Those wrapper cells are dont_touch, and the flow's repair
  # leaves nets into them alone: in top-route-12 one INVx1 drove the inverse across the die
  # (2.593 ns of slew at SS against the 320 ps limit, 44 pins). Each select net now follows
  # the trunk, through a BUFx4 beside the root and each trunk buffer, and every wrapper input
  # takes the repeater at its nearest node. Only slew matters on these nets: both are
  # constant in each mode.
  set trunk_parent [dict create clk_trunk_root_south root clk_trunk_root_west root]
  foreach side {south west} {
    set parent clk_trunk_root_$side
    for {set i 0} {[$block findInst clk_trunk_$side$i] ne "NULL"} {incr i} {
      dict set trunk_parent clk_trunk_$side$i $parent
      set parent clk_trunk_$side$i
    }
  }
  # The lanes' scan_mode pins and the inverter that makes func_mode hung on the port's net
  # itself in top-route-13, around the die: 843.7 ps of slew at SS. They take the
  # repeaters too, and the inverter moves beside the root.
  set select_pins [list [$root findITerm A2] [$root findITerm B2]]
  set repeaters 0
  lassign [centre $root] root_x root_y
  set inverse_driver [[[$root findITerm A2] getNet] getFirstOutput]
  if {$inverse_driver ne "NULL" && ![[$inverse_driver getInst] isDoNotTouch]} {
    set inverse_driver [$inverse_driver getInst]
    put_near $inverse_driver [expr {$root_x + 1.0}] [expr {$root_y + 3.24}]
  } else {
    set inverse_driver ""
  }
  foreach select $select_pins {
    set select_net [$select getNet]
    set tag [expr {[[$select getMTerm] getName] eq "A2" ? "func_mode" : "scan_mode"}]
    set loads {}
    foreach term [$select_net getITerms] {
      if {![$term isInputSignal] || [$term getInst] eq $inverse_driver} continue
      lappend loads $term
    }
    set repeater [clock_buffer mode_${tag}_root BUFx4_ASAP7_75t_L [expr {$root_x + 1.0}] [expr {$root_y + 2.16}]]
    [$repeater findITerm A] connect $select_net
    set node_net(root) [[$repeater findITerm Y] getNet]
    $node_net(root) setSigType SIGNAL
    incr repeaters
    # repeaters in trunk order, parents first, each driven by its parent's
    dict for {name parent} $trunk_parent {
      lassign [centre [$block findInst $name]] x y
      set repeater [clock_buffer mode_${tag}_$name BUFx4_ASAP7_75t_L $x [expr {$y + 2.16}]]
      [$repeater findITerm A] connect $node_net($parent)
      set node_net($name) [[$repeater findITerm Y] getNet]
      $node_net($name) setSigType SIGNAL
      incr repeaters
    }
    foreach term $loads {
      lassign [centre [$term getInst]] x y
      if {[[[$term getInst] getMaster] isBlock]} {
        set box [$term getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      set best root
      set best_distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
      foreach name [dict keys $trunk_parent] {
        lassign [centre [$block findInst $name]] trunk_x trunk_y
        set distance [expr {abs($x - $trunk_x) + abs($y - $trunk_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $name
        }
      }
      move_pin $term $node_net($best)
    }
    puts [format "zae_top: %s reaches %d inputs through trunk repeaters" $tag [llength $loads]]
    array unset node_net
  }
  puts "zae_top: $repeaters mode-select repeaters"

  global_connect
  detailed_placement
  check_placement

  # The builder must not move the root, the trunk or the taps.
  $root setPlacementStatus FIRM
  foreach buffer [concat $trunk $side_buffers $cfg_tap $cfg_links] { $buffer setPlacementStatus FIRM }
  dict for {tap name} [dict get $::zae_clock taps] { $tap setPlacementStatus FIRM }
  foreach inst [$block getInsts] {
    if {[regexp {^u_clocking\.u_(lane|cfg)_(div|mux|clk_buf|core_delay)[0-7]?\.} [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
  foreach inst $wrapper_cells { $inst setDoNotTouch 1 }

  # Tree builder
  # Only the region nets and clk_cfg get trees, so the trunk and the lane taps stay as built
  # here. The clock gates drive their own flops, as leaf buffers would. Non-default rules are left off, because repair after the tree stops on
  # them (ODB-0445).
  set ::env(CTS_ARGS) [list -sink_clustering_enable -apply_ndr none \
    -clk_nets [concat $region_nets {*}$::zae_clock_cfg_net] \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L -distance_between_buffers 60 \
    -sink_clustering_size 20 -sink_clustering_max_diameter 40]
  return
}

# Zone-table SRAM onto the register tree
# Only a free register's leaf will do. The region lists hold gated flops too, and in
# top-route-12 the SRAM joined a clock gate's output, which equivalence caught.
foreach pin $::zae_sram_pins {
  lassign [centre [$pin getInst]] x y
  set best ""
  set best_distance 1e18
  dict for {region pins} [dict get $::zae_clock regions] {
    if {[string match cfg* $region]} continue
    foreach name $pins {
      set clock [$block findITerm $name]
      set driver [[$clock getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} continue
      lassign [centre [$clock getInst]] register_x register_y
      set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [$clock getNet]
      }
    }
  }
  # The SRAM gets a copy of the leaf's buffer, beside its pin, on the leaf's input net. On
  # the leaf itself its pin load took the leaf's flops to 61.9 ps of clock slew at TT
  # (top-2, limit 60).
  set leaf [[$best getFirstOutput] getInst]
  set feed [[$leaf findITerm A] getNet]
  set box [$pin getBBox]
  set sram_buffer [clock_buffer clk_sram_[[$pin getInst] getName] [[$leaf getMaster] getName] \
    [expr {[um [$box xMin]] - 2.0}] [um [$box yMin]]]
  [$sram_buffer findITerm A] connect $feed
  $pin connect [[$sram_buffer findITerm Y] getNet]
  puts [format "zae_top: %s/clk on a copy of %s, %.1f um from its centre" [[$pin getInst] getName] \
    [$leaf getName] $best_distance]
}

# Clock gates far from their leaf
# The builder can cluster a clock gate with sinks far from it and place the leaf buffer at
# their centre. In top-route-15 the gate _95796__clone6 hung on a leaf about 100 um away,
# and its 12 flops came 100 ps after the rest of region 1. A gate more than 40 um from its
# leaf moves onto the nearest leaf of the same tree that has room for one more sink.
set gate_reach 40.0
set leaf_sinks 20
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> tree]} { dict lappend leaves $tree $inst }
}
set moved_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set clock [$gate findITerm CLK]
  if {[$clock getNet] eq "NULL"} continue
  set driver [[$clock getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set leaf [$driver getInst]
  if {![regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$leaf getName] -> tree]} continue
  lassign [centre $gate] x y
  lassign [centre $leaf] leaf_x leaf_y
  set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
  if {$distance <= $gate_reach} continue

  set best ""
  set best_distance $distance
  foreach other [dict get $leaves $tree] {
    set other_net [[$other findITerm Y] getNet]
    if {$other eq $leaf || $other_net eq "NULL"} continue
    if {[llength [$other_net getITerms]] > $leaf_sinks} continue
    lassign [centre $other] other_x other_y
    set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
    if {$other_distance < $best_distance} {
      set best_distance $other_distance
      set best $other
    }
  }
  if {$best eq ""} {
    puts [format "zae_top: clock gate %s is %.1f um from %s, with no nearer leaf" \
      [$gate getName] $distance [$leaf getName]]
    continue
  }
  move_pin $clock [[$best findITerm Y] getNet]
  incr moved_gates
  puts [format "zae_top: clock gate %s from %s (%.1f um) to %s (%.1f um)" \
    [$gate getName] [$leaf getName] $distance [$best getName] $best_distance]
}
puts "zae_top: $moved_gates clock gates moved to a nearer leaf"

set ::zae_clock_pad_cell BUFx4_ASAP7_75t_L

# Subtree balance below the taps
# Below a tap the builder gives the clock gates a shallow tree of their own and the free
# registers a deeper one. Under the clk_cfg tap the gated flops came 180 ps ahead of the
# free ones at FF (top-cts-10), and hold repair then chased the difference with thousands
# of buffers. Each subtree below a tap gets pads until its flops arrive with the latest.
source $::env(ZAE_SUBTREE_TCL)

# Tap equalization
# The lanes' clk_core registers see the pin arrival plus the lane's own insertion, and the
# top's registers the tap plus the region tree.
# Every tap gets pad buffers until its registers arrive with the latest ones. A lane's pads
# sit ahead of its divider and its matching delay alike, so they leave the offset between the
# lane's two clock pins as the clock wrappers set it.
set_propagated_clock [all_clocks]

# The lane's insertion is the mean of the slow view's min_clock_tree_path and
# max_clock_tree_path of clk_core, so that a lane's registers centre on the same arrival as a
# region's, whose figure is the mean over its registers. With the max alone (top-cts-14) the
# lanes' latest registers met the regions' mean, and the spread over all registers in
# top-eco-1 was 125.7 ps at SS (limit 100): lane 6 from 488.0 ps, region 4 to 613.7 ps.
proc lane_insertion {} {
  foreach lib $::env(SLOW_LIB_FILES) {
    if {![string match *zae_lane_slow.lib $lib]} continue
    set text [read [set file [open $lib]]]
    close $file
    set start [string first {pin("clk_core")} $text]
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      set at [string first $kind $text $start]
      if {$start < 0 || $at < 0 || ![regexp -start $at {values\("([0-9.]+)"\)} $text -> value]} break
      lappend values $value
    }
    if {[llength $values] != 2} break
    set mean [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
    puts [format "zae_top: lane clk_core insertion %.1f to %.1f ps, mean %.1f ps, from %s" \
      {*}$values $mean $lib]
    return $mean
  }
  error "zae_top: no clk_core min_clock_tree_path and max_clock_tree_path in the lane's slow view"
}
set ::zae_lane_insertion [lane_insertion]

proc tap_arrival {tap} {
  set name [dict get $::zae_clock taps $tap]
  if {[string match lane* $name]} {
    return [expr {[mean_arrival [list "u_$name/clk_core"]] + $::zae_lane_insertion}]
  }
  set pins [dict get $::zae_clock regions $name]
  set step [expr {max(1, [llength $pins] / 60)}]
  set sample {}
  for {set i 0} {$i < [llength $pins]} {incr i $step} { lappend sample [lindex $pins $i] }
  return [mean_arrival $sample [expr {[string match cfg* $name] ? "clk_cfg" : "clk_core"}]]
}

set pad_delay 25.0
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set arrivals {}
  dict for {tap name} [dict get $::zae_clock taps] { dict set arrivals $tap [tap_arrival $tap] }
  # The clk_cfg taps follow the clk_core taps and do not set the target, since the far one
  # comes late through its links.
  if {$round == 0} {
    set core_arrivals {}
    dict for {tap arrival} $arrivals {
      if {![string match cfg* [dict get $::zae_clock taps $tap]]} { lappend core_arrivals $arrival }
    }
    set latest [tcl::mathfunc::max {*}$core_arrivals]
  }
  set added {}
  dict for {tap arrival} $arrivals {
    set count [expr {int(floor(($latest - $arrival) / $pad_delay + 0.5 * $round))}]
    set name [dict get $::zae_clock taps $tap]
    set offset ""
    if {[string match lane* $name]} {
      set offset [format "clk_lane %.1f ps after clk_core" \
        [expr {[late_arrival "u_$name/clk_lane" clk_$name] - [late_arrival "u_$name/clk_core" clk_core]}]]
    }
    puts [format "zae_top: round %d %-18s %6.1f ps, %d pads %s" $round [$tap getName] $arrival $count $offset]
    if {$count > 0} { pad_input [$tap findITerm A] [$tap getName] $count }
    if {$count > 0} { dict set added $tap [list $arrival $count] }
  }
  if {$round == 0 && [dict size $added]} {
    estimate_parasitics -placement
    set gains {}
    dict for {tap entry} $added {
      lassign $entry before count
      lappend gains [expr {([tap_arrival $tap] - $before) / $count}]
    }
    set pad_delay [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]
    puts [format "zae_top: %.1f ps a pad" $pad_delay]
  }
}
global_connect
detailed_placement
check_placement

# Repair against the built tree
# Port budgets count from the mean register clock arrival once the tree is built. Only setup
# is repaired here. With both corners loaded a divided clock takes the slow corner's latency
# up to its divider at the fast one too, and hold repair chased 412 ps of such false misses
# into clk_cfg. Hold is repaired next, in a session with the fast corner alone (hold.tcl).
# The SDC picks the register nearest the mean arrival as it is read, so the wires of the
# pads and the placement above are estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(ZAE_TOP_SDC)

estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement
check_placement -verbose
estimate_parasitics -placement
