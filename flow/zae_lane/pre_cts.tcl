# zae_lane ahead of the tree builder: clock gates as leaf drivers, and a root buffer at
# each clock pin

source $::env(ZAE_CLOCK_GATES_TCL)

# Root buffers at the pins
# The builder put each tree's root buffer near the middle of its sinks, so the wire from the
# pin to it loaded the pin: the lane's views gave clk_core 13.7 fF and clk_lane 14.7 fF, and
# the top's AND-OR cell that drives clk_core reached the pin with 88.5 ps of slew at TT, over
# the 60 ps clock slew limit (top-route-12). A BUFx12f just inside each pin now takes the
# wire. Both clocks get the same cell, so the offset between them stays as it was.
set block [ord::get_db_block]
set db [ord::get_db]
set root_buffers {}
foreach port {clk_core clk_lane} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set core [$block getCoreArea]
  set y [expr {min([$box yMin], [$core yMax]) - [ord::microns_to_dbu 3.0]}]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] ${port}_root_buf]
  set root_net [odb::dbNet_create $block ${port}_root]
  $root_net setSigType CLOCK
  foreach term [$net getITerms] {
    $term disconnect
    $term connect $root_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $root_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend root_buffers $buffer
  puts "zae_lane: ${port}_root_buf at the pin drives [llength [$root_net getITerms]] pins"
}
detailed_placement
# Held in place: without this the tree step moved them to the middle of their sinks, about
# 60 um from the pins, and the pin loads stayed near 11 fF (lane-route-9, first build).
foreach buffer $root_buffers { $buffer setPlacementStatus FIRM }
