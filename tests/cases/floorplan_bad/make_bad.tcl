# Placed lane with a channel pin on the north edge and the SRAM mirrored, which
# check_floorplan.py must reject
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]

set north_x [expr {0.75 * [ord::dbu_to_microns [$die dx]]}]
set north_y [ord::dbu_to_microns [$die yMax]]
place_pin -pin_name ch_valid -layer M5 -location [list $north_x $north_y] \
  -pin_size {0.024 0.1} -force_to_die_boundary

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
}

write_db $::env(RESULTS_DIR)/floorplan_bad.odb
