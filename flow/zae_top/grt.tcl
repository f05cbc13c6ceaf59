# zae_top ahead of global route: slew, capacitance and fanout repair
# The clock gate clones take the scan enable and enable nets of their originals after the
# placement's repair. The lane's sign-off after gate grouping then found 94 scan enable pins
# over the 320 ps slew limit, at up to 475 ps, and the lane's fanout cap of 32 with a slew
# margin of 40 cleared them. The top had 36 such pins at up to 336 ps with margins of 30 and
# no cap (top-2), so it takes the lane's settings.
estimate_parasitics -placement
set_max_fanout 32 [current_design]
repair_design -slew_margin 40 -cap_margin 20 -verbose
detailed_placement
check_placement

# Clock wires
# The trunk went to M3 and M5 in top-route-13. Its 130 um segments then read up to 190 ps
# of slew and 63 ps of wire at SS, and the lane-7 tap came 170 ps later than the estimate
# on M5 had put it. Every clock net that drives no register pin goes to M6 and M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
