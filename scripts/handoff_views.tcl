# One level's hand-off views at one corner in a plain sta session

set folder $env(ZAE_HANDOFF)
set level $env(ZAE_LEVEL)
set corner $env(ZAE_CORNER)
set kit_libs $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# libraries
# The same kit views as flat timing: slow is SS with the WC views, fast is FF with the BC
# views, typ is TT. The SRAMs come from the platform, with their one typical view.
set process [dict get {slow SS fast FF typ TT} $corner]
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
# The levels' own Liberty views stay out, so that every lane links to its netlist.
read_verilog $folder/zae_lane/zae_lane.v
if {$level eq "zae_top"} {
  read_verilog $folder/zae_top/zae_top.v
}
link_design $level

proc read_parasitics {} {
  global folder level corner
  if {$level eq "zae_top"} {
    for {set k 0} {$k < 8} {incr k} {
      read_spef -path u_lane$k $folder/zae_lane/zae_lane_$corner.spef
    }
  }
  read_spef $folder/$level/${level}_$corner.spef
}
