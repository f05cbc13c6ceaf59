# zae_lane wire parasitics, read at every stage
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform models clock wires at 51 ohm/um, but the tree runs on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5
