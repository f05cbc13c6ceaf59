# zae_top hold repair, shared by the session after the tree (hold.tcl) and the sessions at
# global route (grt_repair.tcl). One corner is loaded, as the session's CORNERS names it.

# Cells
# A run script gets none of the platform's dont-use list, and in top-route-12 the hold
# session at global route placed HB4xp67 and other barred cells freely. The list holds
# again here, less the HB delay cells, which cover the long hold shortfalls with one cell.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*]

# Setup guard
# Hold repair keeps setup slack positive only at the corner loaded. At the fast corner that
# let it put 100 ps and more of delay cells on paths that the slow corner needs (top-route-12:
# setup -367.3 ps at SS after +0.0 ps before the hold session). With ZAE_SETUP_GUARD the
# fast session scales its data cells' late delays by that factor, near the slow corner's
# delay over the fast one's (1.74 on the rst_core_n input path in top-route-12), so that
# hold repair sees about the slow corner's setup slack.
proc zae_setup_guard {} {
  if {[info exists ::env(ZAE_SETUP_GUARD)] && $::env(ZAE_SETUP_GUARD) ne ""} {
    set_timing_derate -late -data -cell_delay $::env(ZAE_SETUP_GUARD)
    puts "zae_top: data cells' late delay scaled by $::env(ZAE_SETUP_GUARD)"
    return $::env(ZAE_SETUP_GUARD)
  }
  return 1.0
}

# Endpoints that repair leaves
# Each gets a chain of BUFx2 at its pin for its shortfall and margin, but no more buffers
# than its setup slack (guarded) leaves room for.
proc zae_hold_chains {prefix guard} {
  set chain_cell BUFx2_ASAP7_75t_L
  # about 12 ps a BUFx2 at FF and 20 ps at SS
  set chain_delay [expr {$::env(CORNERS) eq "slow" ? 20.0 : 12.0}]
  set margin $::env(HOLD_SLACK_MARGIN)
  set paths [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $margin]
  # Path objects die with the next path search, so only pins and slacks are kept.
  set ends {}
  foreach path $paths {
    lappend ends [list [$path pin] [expr {[$path slack] * 1e12}]]
  }
  set added 0
  set short 0
  foreach end $ends {
    lassign $end pin slack
    if {[get_property $pin is_port]} continue
    set count [expr {int(ceil(($margin - $slack) / $chain_delay))}]
    set room [expr {int(floor(([get_property $pin slack_max] - 10.0) / ($chain_delay * $guard)))}]
    if {$room < $count} {
      incr short
      set count [expr {max(0, $room)}]
    }
    set name [string map {/ _ . _ \[ _ \] _ $ _} [get_full_name $pin]]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $chain_cell -load_pins $pin \
        -buffer_name ${prefix}_${name}_$i -net_name ${prefix}_${name}_net$i
      incr added
    }
  }
  puts "zae_top: $added chain buffers on [llength $ends] endpoints that repair left, $short held short by setup"
}
