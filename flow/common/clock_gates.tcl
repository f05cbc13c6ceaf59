# Clock gates as leaf drivers, ahead of the tree builder

# The builder gives every gated net a subtree of its own, three levels deep for 150 flops and
# two for four, and then delays the free registers to match. In the lane that added about
# 85 ps to the mean insertion and left 100 ps of skew. Here every gate drives its flops
# itself and stands in the tree where a leaf buffer would. A gate with more flops than one
# drive serves is cloned, and each clone takes up to sixteen flops that lie together.
set block [ord::get_db_block]
set db [ord::get_db]
set group_size 16

proc gate_master {loads} {
  foreach {limit drive} {6 ICGx1 10 ICGx2 14 ICGx3 18 ICGx4} {
    if {$loads <= $limit} { return ${drive}_ASAP7_75t_L }
  }
  return ICGx5_ASAP7_75t_L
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

  if {[llength $sinks] > $group_size} {
    # groups in serpentine order over rows of 5.4 um
    set keyed {}
    set bin [ord::microns_to_dbu 5.4]
    foreach term $sinks {
      set box [[$term getInst] getBBox]
      set row [expr {[$box yMin] / $bin}]
      set x [expr {[$box xMin] * ($row % 2 ? -1 : 1)}]
      lappend keyed [list $row $x $term]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set groups [expr {([llength $ordered] + $group_size - 1) / $group_size}]
    for {set g 1} {$g < $groups} {incr g} {
      set members [lrange $ordered [expr {$g * [llength $ordered] / $groups}] [expr {($g + 1) * [llength $ordered] / $groups - 1}]]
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
    set members [lrange $ordered 0 [expr {[llength $ordered] / $groups - 1}]]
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
puts "clock_gates: [llength $gates] gates sized to their loads, $clones clones of the larger ones"
detailed_placement
