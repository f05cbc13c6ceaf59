# Slack of the whole hierarchy in one mode and corner, from the hand-off folder alone

source [file join [file dirname [info script]] handoff_views.tcl]

# The same order as flat timing: constraints, then parasitics.
read_sdc $folder/zae_top/zae_top_$env(ZAE_MODE)_$corner.sdc
read_parasitics

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

puts "result slack [ps [sta::worst_slack_cmd max]] [ps [sta::total_negative_slack_cmd max]] [ps [sta::worst_slack_cmd min]]"
foreach delay {max min} {
  set end [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  set start [get_full_name [[[$end path] start_path] pin]]
  puts "result worst $delay [ps [$end slack]] $start [get_full_name [$end pin]]"
}
