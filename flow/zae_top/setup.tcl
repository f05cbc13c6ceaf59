# zae_top wire parasitics, read at every stage
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform models clock wires at 51 ohm/um, but the tree runs on M5 and above.
set_wire_rc -clock -layer M5

# The platform gives the supply layers M8 and M9 no resistance, which stops the flow's own
# drop analysis (PSM-0021). These are the extraction rules' resistances.
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03
