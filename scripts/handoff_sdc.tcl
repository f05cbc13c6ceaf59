# Hand-off SDC of one level, mode and corner, resolved by write_sdc

source [file join [file dirname [info script]] handoff_views.tcl]

# The SDC takes the register nearest the mean clock arrival as each port budget's
# reference, so the parasitics are read first and the choice is made on the extracted
# wires. Sign-off's sessions and flat timing hold the scan controls by case analysis once
# SIGNOFF_MODE is set, and propagate the clocks once the tree is built.
read_parasitics
set ::clock_tree_built 1
set env(SIGNOFF_MODE) $env(ZAE_MODE)
read_sdc $env(ZAE_SDC)

foreach reference [lsort [array names ::clock_arrival::chosen]] {
  puts "reference [split $reference ,]"
}
write_sdc -no_timestamp -digits 6 $env(ZAE_OUTPUT)
puts "handoff-sdc: written"
