# Slew at every pin of the clock network, for each clock that the SDC limits

# The SDC's clock-path limits are taken as it sets them.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_path_limits $args
  }
  sdc_set_max_transition {*}$args
}

source [file join [file dirname [info script]] sta_session.tcl]

# limits by clock
set limits {}
foreach call $clock_path_limits {
  set values [lsearch -all -inline -not -regexp $call {^-}]
  lassign $values limit objects
  foreach object $objects {
    if {![regexp {_p_Clock$} $object]} {
      puts "result unsupported $call"
      continue
    }
    dict set limits [get_property $object name] $limit
  }
}

# clock network
# Walk from each clock's sources over wires and through buffers, inverters, gates and muxes,
# and stop at the registers' clock pins.
dict for {clock_name limit} $limits {
  set clock [get_clocks $clock_name]
  set pending [get_property $clock sources]
  array unset seen
  set worst 0.0
  set worst_pin ""
  set count 0
  while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set name [get_full_name $pin]
    if {[info exists seen($name)]} continue
    set seen($name) 1
    incr count
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {wire combinational}} {
          lappend pending [$edge to_pin]
        }
      }
      $edges finish
    }
  }
  puts [format "result slew %s %s %d %.1f %s" $clock_name $limit $count $worst $worst_pin]
}
