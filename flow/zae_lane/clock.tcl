# zae_lane after the clock tree: port budgets against the built tree, then repair

# The SDC counts port delays from the mean register clock arrival once the tree is built.
set ::clock_tree_built 1
source $::env(ZAE_LANE_SDC)

estimate_parasitics -placement

# The platform bars the HB delay cells with the other *xp* cells. Hold repair may use
# them, because each covers the 50 to 70 ps that the SRAM inputs and the crossings into
# clk_lane need with one cell in place of three or four buffers.
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
