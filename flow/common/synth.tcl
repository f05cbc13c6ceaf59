# Synthesis with clock gating

# ASAP7 has no enable flop, so every enabled register bit would cost a mux. Each group of
# flops that shares an enable gets one ICG instead, just before the flops are mapped. The
# ICG's test enable is tied low here and joined to scan_en when the scan flops go in.
yosys -import
rename dfflibmap orfs_dfflibmap
proc dfflibmap {args} {
  clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4
  orfs_dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
