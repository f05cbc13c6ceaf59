# zae_top after global placement: the core reset synchronizer at the L's inner corner, then
# the scan chains

# Core reset synchronizer
# Its output stage sets every lane divider, and the dividers are clocked at the lane taps,
# a few hundred picoseconds before the registers around them. Left to the placer, the
# synchronizer sat among the south arm's registers in build-13, 770 um from lane 7's
# divider, and missed setup there by 100 ps at global route. Its two stages move to the
# L's inner corner, where both arms' far dividers are within reach, ahead of the buffering
# and legalization that follow. A fence of their own made the placer diverge (GPL-0304).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner_x [expr {[[[$block findInst u_lane4] getBBox] xMax] + round(16.0 * $dbu)}]
set corner_y [expr {[[[$block findInst u_lane0] getBBox] yMax] + round(6.0 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match {u_clocking.u_core_reset_sync.*} [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  $inst setLocation [expr {$corner_x + $moved * round(2.0 * $dbu)}] $corner_y
  incr moved
}
if {$moved != 2} { error "zae_top: expected the core reset synchronizer's two stages, found $moved" }
puts [format "zae_top: core reset synchronizer at %.1f %.1f um" [expr {double($corner_x) / $dbu}] [expr {double($corner_y) / $dbu}]]

source $::env(ZAE_SCAN_STITCH_TCL)
