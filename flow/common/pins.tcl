# Pin groups by name pattern

# Share the stretch from..to (um) of one die edge (top, bottom, left or right) among the
# groups in the order given, each in proportion to its pin count plus a gap of four pins.
# Within a group the ports keep the order of its patterns, and a bus runs by index.
proc pin_row {edge from to groups} {
  set named {}
  set total 0
  foreach group $groups {
    set names {}
    foreach pattern $group {
      set ports [get_ports -quiet $pattern]
      if {![llength $ports]} {
        error "pin_row: no port matches $pattern"
      }
      lappend names {*}[lsort -dictionary [lmap port $ports {get_name $port}]]
    }
    lappend named $names
    incr total [expr {[llength $names] + 4}]
  }

  set start $from
  foreach names $named {
    set end [expr {$start + ($to - $from) * ([llength $names] + 4) / double($total)}]
    set region [format "%s:%.3f-%.3f" $edge $start $end]
    set_io_pin_constraint -region $region -group -order -pin_names $names
    set start $end
  }
}
