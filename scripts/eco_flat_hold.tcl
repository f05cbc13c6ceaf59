# Hold endpoints of the top that flat timing finds short, for the top's ECO (top.mk)
# One sta session of the whole hierarchy (sta_session.tcl: every lane's netlist and
# parasitics) for a mode and a corner. The top's own sessions read the lanes' timing views,
# and in top-route-14 flat timing found the shift-mode hold at the top's u_lane_return
# registers 65.6 ps short at SS, where sign-off top-3 with the views passed it.
# Writes 'corner mode slack_ps pin' for every top-level register pin whose hold slack is
# under ZAE_ECO_HOLD_MARGIN ps.

source [file join [file dirname [info script]] sta_session.tcl]

# find_timing_paths takes the margin in the session's time unit, which the first Liberty
# sets; sta::time_ui_sta gives the seconds in one such unit.
set margin [expr {$env(ZAE_ECO_HOLD_MARGIN) * 1e-12 / [sta::time_ui_sta 1.0]}]
set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $margin]
set out [open $env(ZAE_ECO_HOLD_LIST) w]
set count 0
foreach path $paths {
  set pin [$path pin]
  set name [get_full_name $pin]
  # Lane pins are the lane's own, signed off with the lane.
  if {[regexp {^u_lane[0-9]+/} $name] || [get_property $pin is_port]} continue
  puts $out [format "%s %s %.1f %s" $corner $mode [expr {[$path slack] * 1e12}] $name]
  incr count
}
close $out
puts "eco_flat_hold: $mode $corner, $count top endpoints under $env(ZAE_ECO_HOLD_MARGIN) ps"
