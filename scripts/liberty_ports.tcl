# Setup and clock-to-output at the top's ports in flat timing, one corner, from the hand-off folder

source [file join [file dirname [info script]] handoff_views.tcl]

# The SDC comes without its driving cells and without the measured ports' delays, as the
# Liberty view was written. Each measured port then gets a zero delay at its clock's edge on
# clk_core, with a divided clock's own insertion counted inside.
read_sdc $env(ZAE_SDC)
read_parasitics
set ports {}
set file [open $env(ZAE_PORTS)]
while {[gets $file line] >= 0} {
  lassign $line group name direction clock
  lappend ports [list $group $name $direction $clock]
  if {$direction eq "input"} {
    set_input_delay 0 -clock [get_clocks $clock] -source_latency_included [get_ports $name]
  } else {
    set_output_delay 0 -clock [get_clocks $clock] [get_ports $name]
  }
}
close $file

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# Inputs: the period less the slack, as timed, and the model writer's figure (data arrival
# less the capturing clock's insertion plus the setup time) once the derates are gone.
# Outputs: the latest arrival at the port after the launching edge, both ways.
proc measure {pass} {
  global ports
  foreach port $ports {
    lassign $port group name direction clock
    if {$direction eq "input"} {
      set ends [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to [get_ports $name] -path_delay max -group_path_count 1 -endpoint_path_count 1]
    }
    set worst ""
    foreach end $ends {
      if {[$end is_unconstrained]} continue
      set capture [get_property [$end target_clk] name]
      if {$direction eq "input"} {
        if {$capture ne $clock} {
          puts "skip $pass $name captured on $capture"
          continue
        }
        if {$pass eq "timed"} {
          set figure [expr {[[$end target_clk] period] - [$end slack]}]
        } else {
          set figure [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
        }
        set other [get_full_name [$end pin]]
      } else {
        set figure [$end data_arrival_time]
        set other [get_full_name [[[$end path] start_path] pin]]
      }
      if {$worst eq "" || $figure > [lindex $worst 0]} {
        set worst [list $figure $other]
      }
    }
    if {$worst ne ""} {
      puts "result $pass $group $name $direction [ps [lindex $worst 0]] [lindex $worst 1]"
    }
  }
}

# A port has no clock path of its own, yet OpenSTA credits an input launched on a divided
# clock with the pessimism of the divider's path (about 60 ps at SS), so the credit is off.
set sta_crpr_enabled 0
measure timed
unset_timing_derate
measure model
puts "liberty-ports: measured"
