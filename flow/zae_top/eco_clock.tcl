# zae_top clock edits on the routed database, ahead of the finish stage (finish.mk)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ZAE_ECO_IN) $::env(ZAE_SDC_NAME)
set block [ord::get_db_block]

proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] { lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]" }
  foreach term [$net getBTerms] { lappend pins [$term getName] }
  return [lsort $pins]
}

# lower left corner of a cell, in um
proc corner {inst} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "zae_top eco_clock: no cell $name" }
  return $inst
}

# state before the edits
array set pins_before {}
array set master_before {}
array set place_before {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set pins_before([$net getName]) [net_pins $net]
}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
  set place_before([$inst getName]) [$inst getLocation]
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
global_route -start_incremental

# clk_cfg divider feed
# The feed buffer stands at its trunk node, and the divider's flop and the clk_cfg bypass
# mux are placed among the clk_cfg registers about 115 um away. At the end of that wire the
# flop's clock pin read 97.1 ps of slew at TT (limit 60). A BUFx4 beside them takes the
# wire's slew on its input, which is no clock pin, and drives both. It also keeps the
# bypass mux in shift behind a cell: with the flop alone behind it, the rerouted feed
# brought clk_cfg about 5 ps sooner in shift and clk_cfg to clk_core hold at FF missed by
# up to 4.5 ps on 13 endpoints.
# The bypass mux is a dont_touch wrapper cell, which insert_buffer refuses, so the buffer
# is made and connected in the database, with the mux's dont_touch lifted for the move.
set feed_net [[[find_inst clk_cfg_feed] findITerm Y] getNet]
set loads {}
set anchor ""
foreach term [$feed_net getITerms] {
  if {![$term isInputSignal]} continue
  lappend loads $term
  if {[[[$term getInst] getMaster] isSequential]} { set anchor [$term getInst] }
}
if {$anchor eq "" || [llength $loads] < 2} { error "zae_top eco_clock: clk_cfg_feed drives no divider flop and bypass mux" }
set local [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clk_cfg_feed_local]
set local_net [odb::dbNet_create $block clk_cfg_feed_local_net]
$local_net setSigType CLOCK
foreach term $loads {
  set inst [$term getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $term disconnect
  $term connect $local_net
  $inst setDoNotTouch $kept
}
[$local findITerm A] connect $feed_net
[$local findITerm Y] connect $local_net
$local setLocation {*}[$anchor getLocation]
$local setPlacementStatus PLACED
puts "zae_top eco_clock: BUFx4 beside [$anchor getName] drives [llength $loads] pins of clk_cfg_feed"

# Early lanes
# A BUFx4 pad (about 25 ps at SS) goes ahead of each tap that ZAE_CLOCK_ECO_PADS names, so
# the lane's divider and its clk_core branch both move and the lane's own offset stays.
foreach tap $::env(ZAE_CLOCK_ECO_PADS) {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $tap/A] \
    -location [corner [find_inst $tap]] -buffer_name ${tap}_late -net_name ${tap}_late_net
  puts "zae_top eco_clock: pad ahead of $tap"
}

# Late lanes
# Each entry of ZAE_CLOCK_ECO_RESIZE, TAP:MASTER, gives a tap a stronger master.
set resized {}
foreach entry $::env(ZAE_CLOCK_ECO_RESIZE) {
  lassign [split $entry :] tap new
  set inst [find_inst $tap]
  set old [[$inst getMaster] getName]
  set master [[ord::get_db] findMaster $new]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    error "zae_top eco_clock: $tap ($old) did not take $new"
  }
  # The tree's cells are FIRM, which the legalizer leaves in place.
  $inst setPlacementStatus PLACED
  lappend resized $inst
  puts "zae_top eco_clock: $tap from $old to $new"
}

# Only new and resized cells move.
set locked {}
set added 0
foreach inst [$block getInsts] {
  if {![info exists master_before([$inst getName])]} {
    incr added
    continue
  }
  if {$master_before([$inst getName]) ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $resized { $inst setPlacementStatus FIRM }
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_clock.rpt

# Nets whose pins changed, and the nets of moved cells, lose their wires, and the flow's
# detailed route routes them again around every other wire.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set changed [expr {![info exists pins_before([$net getName])] || $pins_before([$net getName]) ne [net_pins $net]}]
  if {!$changed} {
    foreach term [$net getITerms] {
      set name [[$term getInst] getName]
      if {[info exists place_before($name)] && $place_before($name) ne [[$term getInst] getLocation]} {
        set changed 1
        break
      }
    }
  }
  if {!$changed} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "zae_top eco_clock: $added cells added, wires taken off $cleared nets"
orfs_write_db $::env(RESULTS_DIR)/$::env(ZAE_ECO_OUT)
orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(ZAE_ECO_OUT)].sdc
