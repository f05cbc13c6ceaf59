# Clock gates as leaf drivers, ahead of the tree builder

# The builder gives every gated net a subtree of its own, three levels deep for 150 flops and
# two for four, and then delays the free registers to match. In the lane that added about
# 85 ps to the mean insertion and left 100 ps of skew. Here every gate drives its flops
# itself and stands in the tree where a leaf buffer would. A gate with more flops than one
# drive serves, or whose flops lie more than 24 um apart, is cloned. Each clone takes up to
# twelve flops within 24 um, found by halving the gate's flops along the longer side.
set block [ord::get_db_block]
set db [ord::get_db]
# Groups were up to 16 flops within 30 um. At the top (top-route-12) 671 of 14,865 clock pins
# then read over the 60 ps slew limit at TT, up to 98.4 ps on an ICGx4 with 18 loads, and
# groups are now up to 12 flops within 24 um.
set group_size [expr {[info exists ::env(ZAE_GATE_GROUP_SIZE)] ? $::env(ZAE_GATE_GROUP_SIZE) : 12}]
set group_span [ord::microns_to_dbu 24.0]

# Lane-4 sign-off read 66.3 ps of clock-pin slew at TT (limit 60) on six flops of a gate
# sized by the older steps of 6, 10, 14 and 18 loads, and the top 73 ps on ICGx1 with six,
# so each drive now takes fewer.
proc gate_master {loads} {
  foreach {limit drive} {2 ICGx1 5 ICGx2 8 ICGx3 11 ICGx4} {
    if {$loads <= $limit} { return ${drive}_ASAP7_75t_L }
  }
  return ICGx5_ASAP7_75t_L
}

# Halves a list of {x y term} along its longer side, until each group holds at most size
# flops within a half-perimeter of span (dbu).
proc split_groups {items size span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] == 1 || ([llength $items] <= $size && $width + $height <= $span)} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  if {[llength $items] <= $size} {
    set half [expr {[llength $items] / 2}]
  } else {
    set half [expr {(([llength $items] + $size - 1) / $size / 2) * $size}]
    if {$half == 0} { set half $size }
  }
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_groups [lrange $sorted $half end] $size $span]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICGx* [[$inst getMaster] getName]]} { lappend gates $inst }
}

set clones 0
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend sinks $term }
  }
  if {![llength $sinks]} continue

  set keyed {}
  foreach term $sinks {
    set box [[$term getInst] getBBox]
    lappend keyed [list [$box xMin] [$box yMin] $term]
  }
  set group_list [split_groups $keyed $group_size $group_span]
  set groups [llength $group_list]
  if {$groups > 1} {
    for {set g 1} {$g < $groups} {incr g} {
      set members [lindex $group_list $g]
      set name "[$gate getName]_clone$g"
      set clone [odb::dbInst_create $block [$db findMaster [gate_master [llength $members]]] $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      # The net takes its own name, since SPEF readers mistake a net named like an
      # instance for that instance's pins.
      set clone_net [odb::dbNet_create $block "${name}_gated_clock"]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      set sum_x 0
      set sum_y 0
      foreach member $members {
        set term [lindex $member 2]
        set box [[$term getInst] getBBox]
        incr sum_x [$box xMin]
        incr sum_y [$box yMin]
        $term disconnect
        $term connect $clone_net
      }
      $clone setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $clone setPlacementStatus PLACED
      incr clones
    }
    # the gate itself keeps the first group and moves to its middle
    set members [lindex $group_list 0]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set box [[[lindex $member 2] getInst] getBBox]
      incr sum_x [$box xMin]
      incr sum_y [$box yMin]
    }
    $gate setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    set loads [llength $members]
  } else {
    set loads [llength $sinks]
  }
  $gate swapMaster [$db findMaster [gate_master $loads]]
}
puts "clock_gates: [llength $gates] gates sized to their loads, $clones clones added"
detailed_placement
