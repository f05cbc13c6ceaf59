# A hand-off SDC read back without the sign-off's procedures

source [file join [file dirname [info script]] handoff_views.tcl]

read_sdc $env(ZAE_SDC)
if {[info commands at_mean_arrival] ne ""} {
  error "the SDC defined the sign-off's procedures"
}
puts "handoff-sdc: read back, [llength [all_clocks]] clocks"
