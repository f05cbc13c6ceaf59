# Clock balance by threshold, for the top's ECO (top.mk)
# One sta session of the whole hierarchy (sta_session.tcl) in the functional mode at the slow
# corner, on the routed extraction. The earliest clk_core registers are made later by giving
# top-level clock cells above them the RVT master of the same footprint, which keeps the
# placement and every wire. A cell qualifies only while every register below it stays under
# the latest arrival less ZAE_CLOCK_BALANCE_GUARD ps, so the insertion delay never grows.
# The cells are found from the arrivals of this database, never named in advance.
# Writes 'instance old_cell new_cell' per swap to ZAE_CLOCK_BALANCE_LIST.

source [file join [file dirname [info script]] sta_session.tcl]

if {$mode ne "func" || $corner ne "slow"} {
  error "eco_clock_balance: the swaps are chosen at func slow, not $mode $corner"
}
set target $env(ZAE_CLOCK_BALANCE_SKEW)
set guard $env(ZAE_CLOCK_BALANCE_GUARD)
set unit [expr {[sta::time_ui_sta 1.0] * 1e12}]

# Arrival (ps) at every clk_core register clock pin, the mean of early and late as flat
# timing takes it. The dividers' registers are part of the divided clocks' tree and stay out.
proc core_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    set name [get_full_name $pin]
    if {[regexp {^u_clocking\.u_(lane|cfg)_div} $name]} continue
    if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    # all_registers also gives the clocks generated from clk_core
    if {"clk_core" ni [lmap clock [get_property $pin clocks] {get_property $clock name}]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    dict set arrivals $name [expr {($late + $early) / 2.0 * $::unit}]
  }
  if {![dict size $arrivals]} { error "eco_clock_balance: no clk_core register clock pins" }
  return $arrivals
}

# Earliest and latest register below a clock net
proc below {net_name} {
  if {[info exists ::below($net_name)]} { return $::below($net_name) }
  set low 1e9
  set high -1e9
  set lanes {}
  foreach load [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction==input"] {
    set load_name [get_full_name $load]
    # A lane's registers count through its clk_core pin.
    if {[get_property $load is_hierarchical]} {
      if {[regexp {^(u_lane[0-9]+)/clk_core$} $load_name -> lane] && [info exists ::lane_span($lane)]} {
        lassign $::lane_span($lane) lane_low lane_high
        set low [expr {min($low, $lane_low)}]
        set high [expr {max($high, $lane_high)}]
        lappend lanes $lane
      }
      continue
    }
    if {[dict exists $::arrivals $load_name]} {
      set arrival [dict get $::arrivals $load_name]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
      continue
    }
    # Through buffers, clock gates and the clock wrappers' muxes, as far as the registers.
    # A register that is not in the list (a divider, or another clock's) ends the branch.
    set cell [get_cells -of_objects $load]
    set ref [get_property $cell ref_name]
    if {[regexp {^(DFF|SDF|DHL|DLL|fakeram)} $ref]} continue
    if {[string match ICG* $ref] && [get_property $load lib_pin_name] ne "CLK"} continue
    foreach output [get_pins -of_objects $cell -filter "direction==output"] {
      set output_net [get_nets -quiet -of_objects $output]
      if {$output_net in {"" NULL}} continue
      lassign [below [get_full_name $output_net]] cell_low cell_high cell_lanes
      set low [expr {min($low, $cell_low)}]
      set high [expr {max($high, $cell_high)}]
      lappend lanes {*}$cell_lanes
    }
  }
  set ::below($net_name) [list $low $high [lsort -unique $lanes]]
  return $::below($net_name)
}

# The registers below a clock net, as below finds them
proc registers_below {net_name} {
  set found {}
  set nets [list $net_name]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach load [get_pins -quiet -of_objects [get_nets $current] -filter "direction==input"] {
      set load_name [get_full_name $load]
      if {[get_property $load is_hierarchical]} {
        if {[regexp {^(u_lane[0-9]+)/clk_core$} $load_name -> lane]} {
          foreach pin [dict keys $::arrivals] {
            if {[string match "$lane/*" $pin]} { lappend found $pin }
          }
        }
        continue
      }
      if {[dict exists $::arrivals $load_name]} {
        lappend found $load_name
        continue
      }
      set cell [get_cells -of_objects $load]
      set ref [get_property $cell ref_name]
      if {[regexp {^(DFF|SDF|DHL|DLL|fakeram)} $ref]} continue
      if {[string match ICG* $ref] && [get_property $load lib_pin_name] ne "CLK"} continue
      foreach output [get_pins -of_objects $cell -filter "direction==output"] {
        set output_net [get_nets -quiet -of_objects $output]
        if {$output_net ni {"" NULL}} { lappend nets [get_full_name $output_net] }
      }
    }
  }
  return [lsort -unique $found]
}

# Top-level clock buffers and gates with an RVT twin, each with its clock input and output net
set candidates {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[regexp {^u_clocking\.|^clk_trunk_|^u_lane[0-9]+$} $name]} continue
  set ref [get_property $cell ref_name]
  if {![regexp {^((BUF|INV|ICG).*)_ASAP7_75t_L$} $ref -> base]} continue
  if {![llength [get_lib_cells -quiet */${base}_ASAP7_75t_R]]} continue
  set input [get_pins -of_objects $cell -filter [expr {[string match ICG* $ref] ? "lib_pin_name==CLK" : "direction==input"}]]
  set output [get_pins -of_objects $cell -filter "direction==output"]
  if {![llength [get_property $input clocks]]} continue
  set input_net [get_nets -quiet -of_objects $input]
  set output_net [get_nets -quiet -of_objects $output]
  if {$input_net in {"" NULL} || $output_net in {"" NULL}} continue
  dict set candidates $name [list $ref ${base}_ASAP7_75t_R [get_full_name $input_net] [get_full_name $output_net]]
}
# the driver of each candidate's input net, to find the candidates nearest the root
set parent [dict create]
dict for {name entry} $candidates {
  set driver {}
  foreach pin [get_pins -quiet -of_objects [get_nets [lindex $entry 2]] -filter "direction==output"] {
    if {![get_property $pin is_hierarchical]} { lappend driver $pin }
  }
  if {[llength $driver] == 1} { dict set parent $name [get_full_name [get_cells -of_objects $driver]] }
}

proc lane_spans {} {
  array unset ::lane_span
  foreach {pin arrival} $::arrivals {
    if {![regexp {^(u_lane[0-9]+)/} $pin -> lane]} continue
    if {![info exists ::lane_span($lane)]} {
      set ::lane_span($lane) [list $arrival $arrival]
    } else {
      lassign $::lane_span($lane) low high
      set ::lane_span($lane) [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
    }
  }
}

proc spread {arrivals} {
  set values [dict values $arrivals]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc report_timing_figures {when} {
  puts [format "eco_clock_balance: %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $when \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

report_timing_figures "before"
set arrivals [core_arrivals]
lane_spans
lassign [spread $arrivals] earliest latest
set ceiling [expr {$latest - $guard}]
puts [format "eco_clock_balance: before: clk_core %d registers from %.1f to %.1f ps, skew %.1f ps" \
  [dict size $arrivals] $earliest $latest [expr {$latest - $earliest}]]

# Pads off the latest branches
# With ZAE_CLOCK_BALANCE_PADS the session only chooses tap pads to take out, for the ECO
# round's clock step, which routes their nets again. A pad goes when registers at the
# latest arrival lie below it and, less the pad's own delay, none below it comes earlier
# than the target skew allows. The far lanes' taps carry few pads, so a tap padded on the
# placement estimate sets the insertion when its route comes in late (lane 3 in build-13,
# 35 ps over its estimate with one pad of 30.6 ps).
if {[info exists env(ZAE_CLOCK_BALANCE_PADS)] && $env(ZAE_CLOCK_BALANCE_PADS) ne ""} {
  set pads {}
  dict for {name entry} $candidates {
    if {![regexp {^clk_tap_[a-z_0-9]+_pad[0-9]+$} $name]} continue
    set delay [expr {([get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]) * $unit}]
    lappend pads [list $name $delay [lindex $entry 3]]
  }
  set removed {}
  for {set round 1} {$round <= 8} {incr round} {
    lassign [spread $arrivals] earliest latest
    array unset below
    set best ""
    foreach pad $pads {
      lassign $pad name delay net
      if {$name in $removed} continue
      lassign [below $net] low high
      if {$high < $latest - 0.5} continue
      if {$low - $delay < $earliest && $latest - ($low - $delay) > $target} continue
      if {$best eq "" || $delay > [lindex $best 1]} { set best $pad }
    }
    if {$best eq ""} break
    lassign $best name delay net
    lappend removed $name
    # The registers below it come earlier by its delay; the next round reads them so.
    set moved 0
    foreach pin [registers_below $net] {
      dict set arrivals $pin [expr {[dict get $arrivals $pin] - $delay}]
      incr moved
    }
    lane_spans
    lassign [spread $arrivals] earliest latest
    puts [format "eco_clock_balance: pad %s (%.1f ps) out, %d registers earlier, clk_core then %.1f to %.1f ps" \
      $name $delay $moved $earliest $latest]
  }
  set handle [open $env(ZAE_CLOCK_BALANCE_LIST) w]
  foreach name $removed { puts $handle "remove:$name" }
  close $handle
  puts "eco_clock_balance: [llength $removed] pads chosen to come out"
  exit 0
}

set swaps {}
set tried [dict create]
for {set round 1} {$round <= 12} {incr round} {
  lassign [spread $arrivals] earliest latest
  set floor [expr {$latest - $target}]
  if {$earliest >= $floor} break
  array unset below

  # A cell qualifies when some register below it is early and none would pass the ceiling.
  # Of a chain of qualifying cells only the one nearest the root is taken in a round, so
  # that one swap moves a whole early branch.
  set qualifying [dict create]
  dict for {name entry} $candidates {
    if {[dict exists $tried $name]} continue
    lassign [below [lindex $entry 3]] low high
    if {$low >= $floor || $high + 1.0 > $ceiling} continue
    dict set qualifying $name $entry
  }
  set chosen {}
  dict for {name entry} $qualifying {
    set upper $name
    set inside 0
    while {[dict exists $parent $upper]} {
      set upper [dict get $parent $upper]
      if {[dict exists $qualifying $upper]} {
        set inside 1
        break
      }
    }
    if {$inside} continue
    lappend chosen [list $name [lindex $entry 0] [lindex $entry 1]]
    dict set tried $name 1
  }
  if {![llength $chosen]} break

  foreach entry $chosen {
    lassign $entry cell old new
    replace_cell [get_cells $cell] [lindex [get_lib_cells */$new] 0]
  }
  set arrivals [core_arrivals]
  lane_spans
  array unset below
  # A swap that lifted any register below it over the ceiling goes back.
  set kept 0
  foreach entry $chosen {
    lassign $entry cell old new
    lassign [below [lindex [dict get $candidates $cell] 3]] low high
    if {$high > $ceiling} {
      replace_cell [get_cells $cell] [lindex [get_lib_cells */$old] 0]
      puts [format "eco_clock_balance: %s back to %s, a register below it reached %.1f ps" $cell $old $high]
    } else {
      lappend swaps $entry
      incr kept
    }
  }
  # A round that costs setup or hold below zero goes back whole, and the step ends.
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  if {$setup < 0.0 || $hold < 0.0} {
    foreach entry [lrange $swaps end-[expr {$kept - 1}] end] {
      lassign $entry cell old new
      replace_cell [get_cells $cell] [lindex [get_lib_cells */$old] 0]
    }
    set swaps [lrange $swaps 0 end-$kept]
    puts [format "eco_clock_balance: round %d went back, setup %.1f ps, hold %.1f ps" $round $setup $hold]
    set arrivals [core_arrivals]
    lane_spans
    break
  }
  set arrivals [core_arrivals]
  lane_spans
  lassign [spread $arrivals] earliest latest
  puts [format "eco_clock_balance: round %d: %d swaps kept, clk_core from %.1f to %.1f ps, skew %.1f ps" \
    $round $kept $earliest $latest [expr {$latest - $earliest}]]
}

lassign [spread $arrivals] earliest latest
puts [format "eco_clock_balance: after: clk_core %d registers from %.1f to %.1f ps, skew %.1f ps" \
  [dict size $arrivals] $earliest $latest [expr {$latest - $earliest}]]
report_timing_figures "after [llength $swaps] swaps"

# What holds the earliest registers back: the cells above them, each with the span of the
# registers below it. Kept cells are lane cells, wrappers, the trunk or cells without a twin.
array unset below
set reported {}
foreach {pin arrival} [lrange [lsort -real -stride 2 -index 1 $arrivals] 0 19] {
  if {[regexp {^(u_lane[0-9]+)/} $pin -> lane]} {
    if {$lane in $reported} continue
    lappend reported $lane
    set above {}
    dict for {name entry} $candidates {
      lassign [below [lindex $entry 3]] low high lanes
      if {$lane in $lanes} { lappend above [format "%s %s %.1f-%.1f" $name [lindex $entry 0] $low $high] }
    }
    puts [format "eco_clock_balance: early %s from %.1f ps, top cells above it: %s" $lane $arrival \
      [expr {[llength $above] ? [join $above ", "] : "none"}]]
    continue
  }
  set chain {}
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver {}
    foreach driver_pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"] {
      if {![get_property $driver_pin is_hierarchical]} { lappend driver $driver_pin }
    }
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    set ref [get_property $cell ref_name]
    lassign [below $net] low high
    lappend chain [format "%s %s %.1f-%.1f%s" $cell_name $ref $low $high \
      [expr {[dict exists $candidates $cell_name] ? "" : " (kept)"}]]
    if {![regexp {^(BUF|INV|ICG)} $ref]} break
    set input [get_pins $cell_name/[expr {[string match ICG* $ref] ? "CLK" : "A"}]]
    set net [get_full_name [get_nets -of_objects $input]]
  }
  puts [format "eco_clock_balance: early %s %.1f ps: %s" $pin $arrival [join $chain " < "]]
}

set handle [open $env(ZAE_CLOCK_BALANCE_LIST) w]
foreach entry $swaps { puts $handle $entry }
close $handle
puts "eco_clock_balance: [llength $swaps] cells swapped to RVT"
