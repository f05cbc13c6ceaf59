# Top database with lane u_lane6 moved 3 um north, which widens the channel below it to 15 um
read_db $env(ZAE_SOURCE)
set block [ord::get_db_block]
set lane [$block findInst u_lane6]
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation $x [expr {$y + 3 * [$block getDbUnitsPerMicron]}]
write_db $env(ZAE_TARGET)
