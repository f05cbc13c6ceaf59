# zae_lane floorplan: bank SRAM and pins
source [file join [file dirname [info script]] ../common/pins.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# bank SRAM
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    lappend banks $inst
  }
}
if {[llength $banks] != 1} {
  error "expected one bank SRAM, found [llength $banks]"
}
set bank [lindex $banks 0]

# The SRAM stands flush with the east edge in R0, so its pin edge faces the logic. Its 5 um
# keep-out on the west, north and south sides is the row halo (MACRO_ROWS_HALO_X and _Y), so
# it stands 5 um above the south edge, rounded up to the M4 pitch to put its pins on tracks.
set keepout $::env(MACRO_ROWS_HALO_Y)
set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set bank_x [expr {[ord::dbu_to_microns [$core xMax]] - [ord::dbu_to_microns [[$bank getMaster] getWidth]]}]
set bank_y [expr {ceil(([ord::dbu_to_microns [$core yMin]] + $keepout) / $pitch) * $pitch}]
place_macro -macro_name [$bank getName] -location [list $bank_x $bank_y] -orientation R0 -exact
$bank setPlacementStatus FIRM

# pins
# Core-side ports and both clocks take the east half of the north edge, and the channel
# ports the west half of the south edge, all on M5.
set width [ord::dbu_to_microns [$die dx]]
set middle [expr {$width / 2}]

pin_row top $middle $width {
  {scan_en scan_mode scan_in* scan_out*}
  {rst_n uc_*}
  {sl_* st_* lr_active}
  {clk_core clk_lane}
  {bk_valid bk_hi bk_addr* bk_data*}
}

pin_row bottom 0 $middle {
  {ch_st_* ch_ready}
  {ch_valid ch_op* ch_die* ch_col* ch_zone* ch_unit* ch_last}
  {ch_data*}
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
