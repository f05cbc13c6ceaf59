# zae_top ahead of detailed route: guides of the clock trunk
# The global route leaves the clock layers wherever the column that it picks for a trunk
# segment has no M7 track under the grid's straps, and lower layers then take the segment
# (runs/top_grt_trunk_probe.rst). Each long segment of a trunk net below M6 moves here to
# the clock layer of its direction (M7 upright, M6 across), in the nearest gcell column or
# row clear of that layer's straps, with a jog on the other clock layer and via stacks at
# both ends. Nets that already have wires, as in the route stage's ECO rounds, keep them.

set ::block [ord::get_db_block]
set block $::block
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set ::step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step $::step
set long_segment [expr {10 * $step}]

# routing layers, and the next one up
# The flow sources this file inside a procedure, so what the procedures share is global.
set ::layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend ::layers $layer }
}
proc layer_above {layer} {
  set index [lsearch -exact $::layers $layer]
  return [lindex $::layers [expr {$index + 1}]]
}
set clock_upright [$tech findLayer M7]
set clock_across [$tech findLayer M6]

# straps of each clock layer, as intervals across their run
proc strap_intervals {layer} {
  set upright [expr {[$layer getDirection] eq "VERTICAL"}]
  set found {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer || [$box isVia]} continue
        if {$upright} {
          lappend found [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        } else {
          lappend found [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return $found
}
set ::straps($clock_upright) [strap_intervals $clock_upright]
set ::straps($clock_across) [strap_intervals $clock_across]

# A gcell column (upright) or row (across) is clear when no strap of the layer comes within
# one track pitch of it along the segment's span.
proc clear_lane {layer low high span_low span_high} {
  set margin [$layer getPitch]
  foreach strap $::straps($layer) {
    lassign $strap strap_low strap_high run_low run_high
    if {$run_high < $span_low || $run_low > $span_high} continue
    if {$strap_high + $margin > $low && $strap_low - $margin < $high} { return 0 }
  }
  return 1
}

proc nearest_clear {layer start span_low span_high limit} {
  for {set offset 0} {$offset <= 20} {incr offset} {
    foreach sign {1 -1} {
      set low [expr {$start + $sign * $offset * $::step}]
      if {$low < 0 || $low + $::step > $limit} continue
      if {[clear_lane $layer $low [expr {$low + $::step}] $span_low $span_high]} { return $low }
    }
  }
  return ""
}

proc add_guide {net layer via_layer x1 y1 x2 y2} {
  set box [odb::Rect]
  $box init $x1 $y1 $x2 $y2
  odb::dbGuide_create $net $layer $via_layer $box 0
}

# via stack from a layer up to the layer below a clock layer's, in one gcell
proc add_stack {net from to x y} {
  set layer $from
  while {$layer ne $to} {
    set above [layer_above $layer]
    add_guide $net $layer $above $x $y [expr {$x + $::step}] [expr {$y + $::step}]
    set layer $above
  }
}

set die [$block getDieArea]
set moved 0
foreach inst [$block getInsts] {
  if {![string match clk_trunk_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} continue
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[$guide getViaLayer] ne $layer} continue
    if {[$layer getRoutingLevel] >= [$clock_across getRoutingLevel]} continue
    set box [$guide getBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    set upright [expr {[$layer getDirection] eq "VERTICAL"}]
    if {$upright && $y2 - $y1 < $long_segment} continue
    if {!$upright && $x2 - $x1 < $long_segment} continue

    if {$upright} {
      set target $clock_upright
      set jog $clock_across
      set lane [nearest_clear $target $x1 $y1 $y2 [$die xMax]]
    } else {
      set target $clock_across
      set jog $clock_upright
      set lane [nearest_clear $target $y1 $x1 $x2 [$die yMax]]
    }
    if {$lane eq ""} {
      puts "zae_top: [$net getName] keeps its segment on [$layer getName], no clear lane on [$target getName]"
      continue
    }

    odb::dbGuide_destroy $guide
    if {$upright} {
      foreach end_y [list $y1 [expr {$y2 - $step}]] {
        add_stack $net $layer $jog $x1 $end_y
        if {$lane != $x1} {
          add_guide $net $jog $jog [expr {min($x1, $lane)}] $end_y [expr {max($x1, $lane) + $step}] [expr {$end_y + $step}]
        }
        add_guide $net $jog $target $lane $end_y [expr {$lane + $step}] [expr {$end_y + $step}]
      }
      add_guide $net $target $target $lane $y1 [expr {$lane + $step}] $y2
    } else {
      foreach end_x [list $x1 [expr {$x2 - $step}]] {
        add_stack $net $layer $target $end_x $y1
        if {$lane != $y1} {
          add_guide $net $target $jog $end_x $y1 [expr {$end_x + $step}] [expr {$y1 + $step}]
          add_guide $net $jog $jog $end_x [expr {min($y1, $lane)}] [expr {$end_x + $step}] [expr {max($y1, $lane) + $step}]
          add_guide $net $target $jog $end_x $lane [expr {$end_x + $step}] [expr {$lane + $step}]
        }
      }
      add_guide $net $target $target $x1 $lane $x2 [expr {$lane + $step}]
    }
    puts [format "zae_top: %s segment of %.1f um from %s to %s at %.3f um" [$net getName] \
      [expr {max($x2 - $x1, $y2 - $y1) / 1000.0}] [$layer getName] [$target getName] [expr {$lane / 1000.0}]]
    incr moved
  }
}
puts "zae_top: $moved trunk segments moved to the clock layers"
