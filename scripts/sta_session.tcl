# One sta session for a level, a mode and a corner, with the final netlists and parasitics

set corner $env(ZAE_CORNER)
set mode $env(ZAE_MODE)
set level $env(ZAE_LEVEL)
set kit_libs $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# libraries
# Slow is SS with the WC views, fast is FF with the BC views. The SRAMs have one typical
# view, which the SDC derates.
set process [dict get {slow SS fast FF} $corner]
foreach flavour {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $kit_libs/asap7sc7p5t_[format $group $flavour $process]
  }
}
read_liberty $kit_libs/fakeram7_256x256.lib
read_liberty $kit_libs/fakeram_256x64.lib

# netlists
read_verilog $env(ZAE_LANE_NETLIST)
if {$level eq "zae_top"} {
  read_verilog $env(ZAE_TOP_NETLIST)
}
link_design $level

# parasitics
# They are read ahead of the SDC, as sign-off reads them: the SDC's port delays count from
# the register nearest the mean clock arrival, which it finds as it is read. Read after the
# SDC, flat timing picked those registers on bare wires, and on release-2 read shift hold
# at FF as +9.8 ps where it is -5.3 ps. The SDC's set_load holds only once the parasitics
# are read again.
proc read_parasitics {} {
  global env level
  if {$level eq "zae_top"} {
    for {set k 0} {$k < 8} {incr k} {
      read_spef -path u_lane$k $env(ZAE_LANE_SPEF)
    }
    if {$env(ZAE_TOP_SPEF) ne ""} {
      read_spef $env(ZAE_TOP_SPEF)
    }
  } else {
    read_spef $env(ZAE_LANE_SPEF)
  }
}
read_parasitics

# constraints
# As in sign-off's own sessions, SIGNOFF_MODE holds the scan controls by case analysis,
# SIGNOFF_ROLE picks the lane's clock offset, and the SDCs propagate clocks once the tree
# is built.
set ::clock_tree_built 1
set env(SIGNOFF_MODE) $mode
set env(SIGNOFF_ROLE) $corner
set sdc [expr {[info exists env(ZAE_SDC)] && $env(ZAE_SDC) ne "" ? $env(ZAE_SDC) : "constraints/${level}_${mode}.sdc"}]
puts "session: $level $mode $corner, SDC $sdc"
read_sdc $sdc
read_parasitics
