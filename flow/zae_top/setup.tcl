# zae_top wire parasitics, read at every stage
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform models clock wires at 51 ohm/um. The tree's inner nets are routed on M6 and
# M7 (grt.tcl), which both have about 12 ohm/um.
set_wire_rc -clock -layer M6

# The platform gives the supply layers M8 and M9 no resistance, which stops the flow's own
# drop analysis (PSM-0021). These are the extraction rules' resistances.
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03
