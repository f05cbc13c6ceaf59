# zae_lane after the clock tree: port budgets against the built tree, then repair

# The SDC counts port delays from the mean register clock arrival once the tree is built.
set ::clock_tree_built 1
source $::env(ZAE_LANE_SDC)

estimate_parasitics -placement

# The platform bars the HB delay cells with the other *xp* cells. Hold repair may use
# them, because each covers the 50 to 70 ps that the SRAM inputs and the crossings into
# clk_lane need with one cell in place of three or four buffers.
unset_dont_use [get_lib_cells */HB*]

# Scan enable and enable nets
# The clock gate clones join these nets after the placement's repair. In lane-4 a BUFx6f
# drove 101 scan enable pins: 278 ps of slew at SS on the placement estimate, 475 ps on the
# routed wire, against the 320 ps limit. A fanout cap and a slew margin split such nets here.
set_max_fanout 32 [current_design]
repair_design -slew_margin 40 -cap_margin 20
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
