# Hand-off SDC of one level, mode and corner, resolved by write_sdc

source [file join [file dirname [info script]] handoff_views.tcl]

# The SDC takes the register nearest the mean clock arrival as each port budget's
# reference, so the parasitics are read first and the choice is made on the extracted
# wires. As in sign-off's sessions and flat timing, SIGNOFF_MODE holds the scan controls by
# case analysis, SIGNOFF_ROLE picks the lane's clock offset, and the clocks are propagated
# once the tree is built.
read_parasitics
set ::clock_tree_built 1
set env(SIGNOFF_MODE) $env(ZAE_MODE)
set env(SIGNOFF_ROLE) [dict get {slow slow typ typical fast fast} $env(ZAE_CORNER)]
read_sdc $env(ZAE_SDC)

foreach reference [lsort [array names ::clock_arrival::chosen]] {
  puts "reference [split $reference ,]"
}
write_sdc -no_timestamp -digits 6 $env(ZAE_OUTPUT)
puts "handoff-sdc: written"
