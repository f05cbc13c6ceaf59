# zae_top ECO on the routed database, one session a step and a corner
# The route stage's database is timed on its own extraction, repaired, and routed again
# (top.mk, after_zae_top_route). Steps, each in a session of its own (ZAE_ECO_STEP):
#   extract  OpenRCX extraction of the routed database, as the final report makes it
#   vt       threshold swaps from a list, with no change to placement or wires
#   clock    clock balance edits at the slow corner
#   setup    slew and setup repair at the slow corner
#   hold     hold repair at the fast corner, in the mode that ZAE_TOP_SDC gives
#   route    flat hold chains and a last setup repair
#   slew     slew and capacitance repair on the extraction of the last route
#   After route only the nets that the round changed since the routed database lose their
#   wires, after slew those that the step changed, and the flow's detailed route routes
#   them again around the others.
#   unwire   takes the wires off the nets of pins that the detailed route found no access
#            point for, ahead of its next attempt
# Each repair step reads ZAE_ECO_IN and writes ZAE_ECO_OUT in the eco flow variant. Only the
# cells that a step adds or resizes move; every other cell is locked while they are legalized.
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ZAE_ECO_STEP)

# Pins of a signal net, by which the route steps tell the nets that the round changed
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] { lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]" }
  foreach term [$net getBTerms] { lappend pins [$term getName] }
  return [lsort $pins]
}

if {$step eq "extract"} {
  load_design $::env(ZAE_ECO_IN) 5_route_flow.sdc
  # Net names apart from instance names, as the final report makes them. With a clock net
  # named as its buffer, sta read the extraction's nodes of that net as the buffer's pins
  # and dropped them (868 STA-1652 warnings in the first ECO session).
  source $::env(ZAE_NAMES_TCL)
  orfs_write_db $::env(RESULTS_DIR)/$::env(ZAE_ECO_IN)
  set handle [open $::env(RESULTS_DIR)/routed_pins.txt w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    puts $handle [concat N [list [$net getName]] [net_pins $net]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    puts $handle [concat I [list [$inst getName] [[$inst getMaster] getName]] [$inst getLocation]]
  }
  close $handle
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco.spef
  file delete $::env(DESIGN_NAME).totCap
  # The netlist serves flat timing of the extracted database (threshold swaps).
  write_verilog -remove_cells [find_physical_only_masters] \
    $::env(RESULTS_DIR)/[file rootname $::env(ZAE_ECO_IN)].v
  exit
}

if {$step eq "unwire"} {
  # The flow's detailed route on a database that keeps most of its wires can stop on a pin
  # that it finds no access point for (DRT-1231), on a net that the step did not touch: in
  # the first slew step on top-route-17 at u_engine.u_tag_table.zone[473]$_DFFE_PP_/D, 14
  # minutes in. The nets of the pins that ZAE_ECO_UNWIRE_FILE lists, one a line as the router
  # names them, lose their wires too, and the route runs again.
  load_design $::env(ZAE_ECO_IN) $::env(ZAE_SDC_NAME)
  set block [ord::get_db_block]
  set handle [open $::env(ZAE_ECO_UNWIRE_FILE)]
  set cleared 0
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} continue
    set slash [string last / $line]
    set inst [$block findInst [string range $line 0 [expr {$slash - 1}]]]
    if {$slash < 0 || $inst eq "NULL"} { error "zae_top eco: no instance for pin $line" }
    set term [$inst findITerm [string range $line [expr {$slash + 1}] end]]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "zae_top eco: no net on pin $line" }
    set wire [[$term getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  close $handle
  puts "zae_top eco: wires taken off $cleared nets at pins without access"
  orfs_write_db $::env(RESULTS_DIR)/$::env(ZAE_ECO_OUT)
  exit
}

if {$step eq "vt"} {
  # The swaps that flat timing chose (scripts/eco_vt_swap.tcl): each cell takes the master
  # of the same footprint, pins and obstructions at another threshold, so placement and
  # wires stay as routed.
  load_design $::env(ZAE_ECO_IN) 5_route_flow.sdc
  set block [ord::get_db_block]
  set handle [open $::env(ZAE_ECO_VT_LIST)]
  set swapped 0
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 3} { error "zae_top eco: unparsed line in $::env(ZAE_ECO_VT_LIST): $line" }
    lassign $line name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
      # A list chosen on another build of the tree (the clock balance swaps) may name a
      # cell that this build lacks or has made at another size: that entry is left out,
      # and the line below says so. A list chosen on this database may not.
      if {[info exists ::env(ZAE_ECO_VT_OPTIONAL)] && $::env(ZAE_ECO_VT_OPTIONAL) eq "1"} {
        set found [expr {$inst eq "NULL" ? "no such cell" : [[$inst getMaster] getName]}]
        puts "zae_top eco: swap left out: $name is $found, not $old"
        continue
      }
      error "zae_top eco: no $old named $name"
    }
    set master [[ord::get_db] findMaster $new]
    if {$master eq "NULL" || ![$inst swapMaster $master]} {
      error "zae_top eco: $name did not take $new"
    }
    incr swapped
  }
  close $handle
  puts "zae_top eco: $swapped cells took another threshold"
  orfs_write_db $::env(RESULTS_DIR)/$::env(ZAE_ECO_OUT)
  exit
}

load_design $::env(ZAE_ECO_IN) $::env(ZAE_SDC_NAME)
# One extraction serves both corners, as in the final report. Nets that an earlier step
# made or changed have no parasitics here; they are the short nets of new cells.
# The extraction is read ahead of the SDC, as sign-off reads it: the SDC's port budgets count
# from the register nearest the mean clock arrival, which it picks as it is read, and a
# register picked on bare wires need not be the one nearest the mean on the extracted wires.
# The SDC's set_load holds only once the extraction is read again.
read_spef $::env(RESULTS_DIR)/eco.spef
set ::clock_tree_built 1
source $::env(ZAE_TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/eco.spef
source $::env(ZAE_HOLD_COMMON_TCL)
set guard [zae_setup_guard]
set block [ord::get_db_block]
# The HB delay cells serve hold alone. With them free, slew repair in the first ECO run took
# HB1xp67 for long-wire buffers, and once routed one drove 26 fF at 626 ps of slew and 262 ps
# of delay: setup at SS fell to -151.0 ps in flat timing after the route.
if {$step ne "hold"} {
  set_dont_use [get_lib_cells */HB*]
}

proc eco_report {when} {
  puts "zae_top eco: $when"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

# Clock balance
# ZAE_ECO_CLOCK_EDITS lists edits of the tap pads as 'remove:PAD' (the pad's loads go to its
# input net) and 'add:CELL/PIN' (a pad ahead of that clock pin). A pad is a BUFx4 of about
# 26 ps at SS. The reasons stand in top.mk beside the list.
proc eco_remove_pad {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "zae_top eco: no pad $name" }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach term [$output getITerms] {
    if {[$term getInst] ne $inst} { lappend loads $term }
  }
  foreach term $loads {
    $term disconnect
    $term connect $input
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  puts "zae_top eco: pad $name taken out, [llength $loads] loads on [$input getName]"
}

proc eco_add_pad {pin_name} {
  set pin [get_pins $pin_name]
  set name "eco_pad_[string map {/ _ . _ \[ _ \] _} $pin_name]"
  insert_buffer -buffer_cell $::zae_eco_pad_cell -load_pins $pin -buffer_name $name \
    -net_name ${name}_net
  puts "zae_top eco: pad $name ahead of $pin_name"
}

# Hold from flat timing
# The files (scripts/eco_flat_hold.tcl) list the top-level pins ahead of the endpoints that
# flat timing of the whole hierarchy finds short of hold, per corner and mode: top register
# pins, the inputs of the cells that drive output ports, and lanes' input pins. Each pin
# gets a chain of BUFx2 for the worst shortfall and the margin at either corner (about 20 ps
# a buffer at SS and 12 ps at FF), but no more than its setup slack at the slow corner,
# loaded here, leaves room for.
proc eco_flat_chains {files margin} {
  array set short {}
  foreach file $files {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
      if {[string trim $line] eq ""} continue
      if {[llength $line] != 4} { error "zae_top eco: unparsed line in $file: $line" }
      lassign $line corner mode slack name
      set key [list $name $corner]
      set need [expr {$margin - $slack}]
      if {![info exists short($key)] || $short($key) < $need} { set short($key) $need }
    }
    close $handle
  }
  set pins {}
  foreach key [array names short] { dict set pins [lindex $key 0] 1 }
  set added 0
  set held 0
  foreach name [dict keys $pins] {
    set count 0
    foreach {corner delay} {slow 20.0 fast 12.0} {
      if {[info exists short([list $name $corner])]} {
        set count [expr {max($count, int(ceil($short([list $name $corner]) / $delay)))}]
      }
    }
    # A register's name holds its brackets; a lane's bus pin takes them as an index.
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} { set pin [get_pins -quiet $name] }
    if {[llength $pin] != 1} { error "zae_top eco: flat hold pin $name not found" }
    set room [expr {int(floor(([get_property $pin slack_max] - 10.0) / 20.0))}]
    if {$room < $count} {
      incr held
      puts [format "zae_top eco: %s wants %d buffers, setup leaves room for %d" $name $count $room]
      set count [expr {max(0, $room)}]
    }
    set base [string map {/ _ . _ \[ _ \] _ $ _} $name]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
        -buffer_name eco_flat_${base}_$i -net_name eco_flat_${base}_net$i
      incr added
    }
  }
  puts "zae_top eco: $added buffers on [dict size $pins] pins that flat timing finds short, $held held short by setup"
}

set ::zae_eco_pad_cell BUFx4_ASAP7_75t_L
array set before {}
# The first step to edit the database takes the filler cells out; the flow's route puts
# them back.
if {$step in {clock setup slew}} {
  remove_fillers
}
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}
# The slew step compares with its own input, which is routed.
array set pins_before {}
array set place_before {}
if {$step eq "slew"} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins_before([$net getName]) [net_pins $net]
  }
  foreach inst [$block getInsts] { set place_before([$inst getName]) [$inst getLocation] }
}
# The route step compares with the round's routed database, as the extraction saw it.
if {$step eq "route"} {
  set handle [open $::env(RESULTS_DIR)/routed_pins.txt]
  while {[gets $handle line] >= 0} {
    set rest [lassign $line kind name]
    if {$kind eq "N"} {
      set pins_before($name) $rest
    } elseif {$kind eq "I"} {
      lassign $rest master x y
      set before($name) $master
      set place_before($name) [list $x $y]
    } else {
      error "zae_top eco: unparsed line in routed_pins.txt: $line"
    }
  }
  close $handle
}

eco_report "before the step"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
global_route -start_incremental

if {$step eq "clock"} {
  # The edits have a session of their own: repair_timing in the session that made them
  # stopped on an assertion in sta's required times (first ECO run).
  foreach edit [expr {[info exists ::env(ZAE_ECO_CLOCK_EDITS)] ? $::env(ZAE_ECO_CLOCK_EDITS) : ""}] {
    lassign [split $edit :] kind what
    switch $kind {
      remove { eco_remove_pad $what }
      add { eco_add_pad $what }
      default { error "zae_top eco: unknown clock edit $edit" }
    }
  }
} elseif {$step eq "setup"} {
  set_max_fanout 32 [current_design]
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  repair_timing -setup -setup_margin $::env(ZAE_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
} elseif {$step eq "hold"} {
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(ZAE_HOLD_BUFFER_PERCENT) -verbose} message]} {
    puts "zae_top eco: hold repair stopped: $message"
  }
  zae_hold_chains eco_$::env(RUN_LOG_NAME_STEM) $guard
} elseif {$step eq "slew"} {
  # Sign-off top-8 on top-route-17 found one pin at 462.5 ps of slew at SS (limit 320): the
  # input of a flat hold buffer, 132 um from its driver, whose wire the second round's route
  # had made 35.0 fF where the first round's extraction had 24.6 fF. No step after that
  # route had checked slew. This step reads the extraction of the route that goes to
  # sign-off.
  repair_design -slew_margin $::env(ZAE_ECO_SLEW_MARGIN) -cap_margin $::env(ZAE_ECO_SLEW_MARGIN) -verbose
} elseif {$step eq "route"} {
  if {[info exists ::env(ZAE_ECO_FLAT_HOLD)] && $::env(ZAE_ECO_FLAT_HOLD) ne ""} {
    eco_flat_chains $::env(ZAE_ECO_FLAT_HOLD) $::env(HOLD_SLACK_MARGIN)
  }
  repair_timing -setup -setup_margin $::env(ZAE_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
} else {
  error "zae_top eco: unknown step $step"
}

# Only new and resized cells move.
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    incr added
    continue
  }
  if {$before($name) ne [[$inst getMaster] getName]} {
    incr resized
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
puts "zae_top eco: $step added $added cells and resized $resized"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(RUN_LOG_NAME_STEM).rpt
eco_report "after the step"
report_checks -path_delay max -group_path_count 30 -format end
report_checks -path_delay min -group_path_count 30 -format end

if {$step in {route slew}} {
  # Only the nets whose pins changed, and the nets of new, resized and moved cells, lose
  # their wires. The flow's detailed route routes them again around every other wire, which
  # it keeps. A route of every net from its guides took 42 minutes in release-2, and the
  # slew step's route of its own nets 20.
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set changed [expr {![info exists pins_before([$net getName])] || $pins_before([$net getName]) ne [net_pins $net]}]
    if {!$changed} {
      foreach term [$net getITerms] {
        set inst [$term getInst]
        set name [$inst getName]
        if {![info exists before($name)] || $before($name) ne [[$inst getMaster] getName] ||
            ![info exists place_before($name)] || $place_before($name) ne [$inst getLocation]} {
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
  puts "zae_top eco: wires taken off $cleared nets"
  # The stage routes again only when the step changed something.
  set handle [open $::env(RESULTS_DIR)/route_changes.txt w]
  puts $handle [expr {$added + $resized + $cleared}]
  close $handle
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ZAE_ECO_OUT)
# The netlist serves flat timing between the steps.
write_verilog -remove_cells [find_physical_only_masters] \
  $::env(RESULTS_DIR)/[file rootname $::env(ZAE_ECO_OUT)].v
orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(ZAE_ECO_OUT)].sdc
