# Flat timing figures of one mode and corner, printed as "result" lines

source [file join [file dirname [info script]] sta_session.tcl]

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# crossing paths
# Both ends of every functional path between clk_core and a lane clock, in both directions,
# the worst setup and the worst hold path of each endpoint, read first in the session. Path
# objects die with the next search, and a property query can start one, so each path's pins
# are read before anything else is asked. The capture register is the endpoint's own cell.
# A path to an output port, such as a lane's last scan flop to scan_out, has the reference
# register of the port's output delay as its target clock pin (on session 15's layout
# u_lane2/u_sequencer.sl_die[1] for every lane), so a port end names no register and is
# left out, as a port start is.
set crossing_pins [dict create]
if {$mode eq "func"} {
  foreach clock [get_clocks -quiet clk_lane*] {
    set lane_clock [get_property $clock name]
    foreach {from to} [list clk_core $lane_clock $lane_clock clk_core] {
      foreach delay {max min} {
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                    -group_path_count 1000000 -endpoint_path_count 1]
        set path_pins {}
        foreach end $ends {
          lappend path_pins [list [$end pin] [[[$end path] start_path] pin]]
        }
        set ends {}
        dict set crossing_pins [list $lane_clock $from $to $delay] $path_pins
      }
    }
  }
}

# slack
puts "result slack [ps [sta::worst_slack_cmd max]] [ps [sta::total_negative_slack_cmd max]] [ps [sta::worst_slack_cmd min]]"

# lane clock pins
# clk_lane's arrival less clk_core's at each lane's pins, read at the first cells inside the
# lane, which is the offset that the lane's constraints give clk_lane as source latency.
if {$level eq "zae_top"} {
  for {set k 0} {$k < 8} {incr k} {
    set figures {}
    foreach port {clk_core clk_lane} {
      set first ""
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet u_lane$k/$port] -filter "direction==input"] {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} continue
        set mean [expr {($late + $early) / 2.0}]
        if {$first eq "" || $mean < $first} { set first $mean }
      }
      lappend figures $first
    }
    lassign $figures core lane
    if {$core eq "" || $lane eq ""} {
      puts "result pin_offset $k none"
    } else {
      puts [format "result pin_offset %d %.1f %.1f %.1f" $k $core $lane [expr {$lane - $core}]]
    }
  }
}

if {$mode eq "func"} {
  # clock arrival at every flop
  # Each figure is the mean of the early and late arrival, so the SDC's symmetric derates
  # cancel and the figure is the nominal insertion from the clock's source.
  # Clock generators
  # The registers whose outputs reach a generated clock's source pin, through the bypass mux
  # and buffers, and the registers on their clock nets are the dividers. They are clocked at the lane taps, ahead of the matching
  # delay, so they come a lane tree and more ahead of every other register. They are part
  # of the tree that makes the divided clocks, and their arrival is reported apart from the
  # skew of the clock that drives them.
  set generators {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    set pins [get_property $clock sources]
    set seen {}
    while {[llength $pins]} {
      set pins [lassign $pins pin]
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      if {$cell_name in $seen} continue
      lappend seen $cell_name
      if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
        lappend generators $cell_name
        continue
      }
      foreach input [get_pins -of_objects $cell -filter "direction==input"] {
        set net [get_nets -quiet -of_objects $input]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
          lappend pins $driver
        }
      }
    }
  }

  # A divider's other registers share its clock net.
  set generator_nets {}
  foreach cell_name $generators {
    lappend generator_nets [get_full_name [get_nets -of_objects [get_pins $cell_name/CLK]]]
  }

  array set arrival {}
  array set clock_of {}
  set summary {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(DFF|SDF)} $cell]} continue
    set mean [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    set name [get_full_name $pin]
    set generator [expr {[get_full_name [get_nets -of_objects $pin]] in $generator_nets}]
    foreach clock [get_property $pin clocks] {
      set clock_name [get_property $clock name]
      if {$generator} { set clock_name "$clock_name/generators" }
      set arrival($name) $mean
      set clock_of($name) $clock_name
      if {![dict exists $summary $clock_name]} {
        dict set summary $clock_name [list 0 -1e9 "" 1e9 ""]
      }
      lassign [dict get $summary $clock_name] count late late_pin early early_pin
      incr count
      if {$mean > $late} { set late $mean; set late_pin $name }
      if {$mean < $early} { set early $mean; set early_pin $name }
      dict set summary $clock_name [list $count $late $late_pin $early $early_pin]
    }
  }
  dict for {clock_name figures} $summary {
    lassign $figures count late late_pin early early_pin
    puts [format "result arrival %s %d %.1f %s %.1f %s" $clock_name $count $late $late_pin $early $early_pin]
  }

  # crossing registers
  # Scan inputs are timed in this mode too, but they carry no transfer, so they are left
  # out. At the top every path ends in its own lane, or at the top on the core side, and a
  # pair that does not is reported as a fault.
  set lane_clocks {}
  foreach clock [get_clocks clk_lane*] {
    lappend lane_clocks [get_property $clock name]
  }
  foreach lane_clock [lsort $lane_clocks] {
    set lane ""
    regexp {([0-9]+)$} $lane_clock -> lane
    set pairs 0
    set strays 0
    set stray ""
    set reread 0
    set low 1e9
    set high -1e9
    set worst ""
    foreach {from to} [list clk_core $lane_clock $lane_clock clk_core] {
      foreach delay {max min} {
        set path_pins [dict get $crossing_pins [list $lane_clock $from $to $delay]]

        foreach entry $path_pins {
          lassign $entry end_pin start
          if {[get_property $end_pin lib_pin_name] eq "SI"} continue
          if {[get_property $start is_port]} continue
          set capture [get_full_name [get_cells -of_objects $end_pin]]/CLK
          # A pair outside one lane is read again from a search of that endpoint alone, and
          # stays a fault if it is still outside.
          foreach attempt {first again} {
            set launch [get_full_name [get_cells -of_objects $start]]/CLK
            if {$from eq "clk_core"} {
              set core_end $launch
              set lane_end $capture
            } else {
              set core_end $capture
              set lane_end $launch
            }
            set outside [expr {$lane ne "" && (![string match "u_lane$lane/*" $lane_end]
              || ([regexp {^u_lane[0-9]+/} $core_end] && ![string match "u_lane$lane/*" $core_end]))}]
            if {!$outside || $attempt eq "again"} break
            set again [find_timing_paths -from [get_clocks $from] -to $end_pin -path_delay $delay -endpoint_path_count 1]
            if {[llength $again] != 1} break
            set start [[[[lindex $again 0] path] start_path] pin]
            set again {}
            incr reread
          }
          if {$outside} {
            incr strays
            set stray "$core_end $lane_end"
            continue
          }
          if {![info exists arrival($launch)] || ![info exists arrival($capture)]} continue
          set skew [expr {$arrival($lane_end) - $arrival($core_end)}]
          if {$from eq "clk_core"} {
            set pair "$launch -> $capture"
          } else {
            set pair "$capture <- $launch"
          }
          incr pairs
          if {$skew < $low} { set low $skew }
          if {$skew > $high} { set high $skew }
          if {$worst eq "" || abs($skew) > abs([lindex $worst 0])} { set worst [list $skew $pair] }
        }
      }
    }
    if {$strays > 0} {
      puts "result crossing_stray $lane_clock $strays $stray"
    }
    if {$reread > 0} {
      puts "crossing: $lane_clock $reread path(s) read again from a search of their endpoint alone"
    }
    if {$pairs == 0} {
      puts "result crossing $lane_clock 0"
    } else {
      puts [format "result crossing %s %d %.1f %.1f %s" $lane_clock $pairs $low $high [lindex $worst 1]]
    }
  }
}
