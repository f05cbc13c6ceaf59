# zae_top floorplan: L-shaped core around the DRAM PHY, lanes, zone table and pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set row_height 0.270
set site_width 0.054

# PHY notch
# The die is a rectangle in the database. The notch over the PHY gets no rows, a hard
# placement blockage and an obstruction on every routing layer, so nothing of ours enters it.
set notch_x [expr {round($::env(ZAE_NOTCH_X) * $die_width / $site_width) * $site_width}]
set notch_y [expr {round($::env(ZAE_NOTCH_Y) * $die_height / $row_height) * $row_height}]
puts [format "zae_top: die %.3f x %.3f um, PHY notch from x %.3f y %.3f" $die_width $die_height $notch_x $notch_y]

# The row whose top edge meets the notch is cut too. Its ground rail lies on the notch's
# edge, where the obstruction trims it, and in top-route-12 the 208 cells east of the notch
# in that row had no ground (PSM-0069).
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMax]] < $notch_y - 0.001} continue
  set sites [expr {int(($notch_x - [um [$box xMin]]) / $site_width + 0.001)}]
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [dbu $site_width]
  }
}

odb::dbBlockage_create $block [dbu $notch_x] [dbu $notch_y] [$die xMax] [$die yMax]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer [dbu $notch_x] [dbu $notch_y] [$die xMax] [$die yMax]
}

# Lanes
# West column W0..W3 carries channels 4..7 from south to north, W0 raised by one channel.
# South row S0..S3 carries channels 0..3, west to east, one channel east of the west column.
# Every lane after the first stands one channel from its neighbour, rounded down to the
# site and row grid. place_macro then moves a lane by up to 0.048 um to put its pins on the
# routing tracks, so the lanes are spaced 0.1 um closer than the 12 um limit.
set channel 11.9
set lane_master [[$block findInst u_lane0] getMaster]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# The south lanes stand 30 rows clear of the edge. The band below them holds the buffers of
# their channel ports, each straight below its lane pin.
set south_y [expr {$core_y + 30 * $row_height}]

set y [snap_down $channel $core_y $row_height]
for {set k 4} {$k < 8} {incr k} {
  place_macro -macro_name u_lane$k -location [list $core_x $y] -orientation R0
  [$block findInst u_lane$k] setPlacementStatus LOCKED
  set y [snap_down [expr {$y + $lane_height + $channel}] $core_y $row_height]
}

set x [snap_down [expr {$core_x + $lane_width + $channel}] $core_x $site_width]
for {set k 0} {$k < 4} {incr k} {
  place_macro -macro_name u_lane$k -location [list $x $south_y] -orientation R0
  [$block findInst u_lane$k] setPlacementStatus LOCKED
  set x [snap_down [expr {$x + $lane_width + $channel}] $core_x $site_width]
}

foreach k {0 1 2 3} {
  set box [[$block findInst u_lane$k] getBBox]
  if {[um [$box yMax]] > $notch_y || [um [$box xMax]] > $die_width - $channel} {
    error "zae_top: south lane u_lane$k runs into the PHY notch or the east end"
  }
}
foreach k {4 5 6 7} {
  set box [[$block findInst u_lane$k] getBBox]
  if {[um [$box xMax]] > $notch_x || [um [$box yMax]] > $die_height} {
    error "zae_top: west lane u_lane$k runs into the PHY notch or off the die"
  }
}

# Zone table
# The SRAM stands at the inner corner with its back to the PHY, so its pin edge (west in R0)
# faces the engine logic.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set ram_width [um [[$inst getMaster] getWidth]]
  place_macro -macro_name [$inst getName] -location [list [expr {$notch_x - $ram_width - 1.0}] $notch_y] -orientation R0
  $inst setPlacementStatus LOCKED
}

# Clock wrapper cells
# The kit cells of the clock wrappers (root and bypass muxes, clock buffers, matching delays)
# are kept as written. Timing-driven placement otherwise removes each lane's matching delay
# as an ordinary buffer, and the lane's clk_core pin then hangs on the root net.
# They are written with RVT cells, which the simulation models cover, and take the LVT
# flavour of the same cell here, as the tree's own buffers do.
set kept 0
foreach inst [$block getInsts] {
  if {[regexp {^u_clocking\.u_[a-z_0-9]+\.u_(mux|buf|delay)(_buf[01])?$} [$inst getName]]} {
    set fast [[ord::get_db] findMaster [regsub {_R$} [[$inst getMaster] getName] _L]]
    if {$fast eq "NULL"} { error "zae_top: no LVT flavour of [[$inst getMaster] getName]" }
    $inst swapMaster $fast
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "zae_top: $kept clock wrapper cells kept as written, in LVT"

# Channel keep-outs
# Soft blockages keep logic out of the channels between lanes, which carry the channel wires
# of the west lanes and the core-side wires of every lane. Buffers may still go there.
set keepouts {}
for {set k 4} {$k < 8} {incr k} {
  set box [[$block findInst u_lane$k] getBBox]
  lappend keepouts [list 0 [expr {[um [$box yMin]] - $channel}] [um [$box xMax]] [um [$box yMin]]]
}
set box [[$block findInst u_lane4] getBBox]
lappend keepouts [list [um [$box xMax]] 0 [um [[[$block findInst u_lane0] getBBox] xMin]] [um [$box yMax]]]
for {set k 0} {$k < 3} {incr k} {
  set west [[$block findInst u_lane$k] getBBox]
  set east [[$block findInst u_lane[expr {$k + 1}]] getBBox]
  lappend keepouts [list [um [$west xMax]] 0 [um [$east xMin]] [um [$west yMax]]]
}
foreach area $keepouts {
  lassign $area x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  $blockage setSoft
}

# Pins
# Explicit pins sit on the layer's routing tracks. A pin is 0.3 um deep and as wide as the layer's
# minimum width. Nothing is placed on the edges that face the PHY.
proc track_list {layer_name low high step} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set found {}
  set last -1e9
  foreach track $tracks {
    set position [um $track]
    if {$position < $low || $position > $high} continue
    if {$position - $last < $step - 0.0005} continue
    lappend found $position
    set last $position
  }
  return $found
}

proc put_pin {name layer_name edge position} {
  set pin_depth 0.300
  set die_width [um [[[ord::get_db_block] getDieArea] xMax]]
  set width [um [[[ord::get_db_tech] findLayer $layer_name] getWidth]]
  switch $edge {
    west  { place_pin -pin_name $name -layer $layer_name -location [list [expr {$pin_depth / 2}] $position] -pin_size [list $pin_depth $width] }
    east  { place_pin -pin_name $name -layer $layer_name -location [list [expr {$die_width - $pin_depth / 2}] $position] -pin_size [list $pin_depth $width] }
    south { place_pin -pin_name $name -layer $layer_name -location [list $position [expr {$pin_depth / 2}]] -pin_size [list $width $pin_depth] }
  }
}

# Spreads a list of pins over the tracks of two layers between low and high, the first pin at high.
proc spread_pins {names edge layers low high step} {
  set slots {}
  foreach layer $layers {
    foreach position [track_list $layer $low $high $step] { lappend slots [list $position $layer] }
  }
  set slots [lsort -real -decreasing -index 0 $slots]
  set count [llength $names]
  if {$count > [llength $slots]} {
    error "zae_top: $count pins need more than the [llength $slots] slots on the $edge edge between $low and $high um"
  }
  set stride [expr {double([llength $slots]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $slots [expr {int($i * $stride)}]] position layer
    put_pin [lindex $names $i] $layer $edge $position
  }
}

proc port_names {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} { lappend names [$term getName] }
  }
  return [lsort -dictionary $names]
}

# Channel ports of lane k, ordered by the x of the lane pin that each one serves.
proc channel_ports {k} {
  set block [ord::get_db_block]
  set inst [$block findInst u_lane$k]
  set ordered {}
  foreach port [port_names "ch${k}_*"] {
    set pin [$inst findITerm [regsub "^ch${k}_" $port "ch_"]]
    if {$pin eq "NULL"} { error "zae_top: u_lane$k has no pin for $port" }
    set box [$pin getBBox]
    lappend ordered [list $port [um [expr {([$box xMin] + [$box xMax]) / 2}]] $pin]
  }
  return [lsort -real -index 1 $ordered]
}

# South lanes: every channel port straight below its lane pin, on the pin's own layer.
for {set k 0} {$k < 4} {incr k} {
  foreach entry [channel_ports $k] {
    lassign $entry port x pin
    set shape [lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0]
    set layer [$shape getTechLayer]
    if {[$layer getDirection] ne "VERTICAL"} { set layer [$tech findLayer M5] }
    put_pin $port [$layer getName] south $x
  }
}

# West lanes: ports in the channel below the lane, the westmost lane pin taking the highest slot.
# The lane's reset and its scan pins follow below its channel ports.
proc lane_side_pins {k} {
  set names {}
  foreach entry [channel_ports $k] { lappend names [lindex $entry 0] }
  lappend names "rst_lane_n\[$k\]"
  for {set bit [expr {4 * $k}]} {$bit < 4 * $k + 4} {incr bit} {
    lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  return $names
}

for {set k 4} {$k < 8} {incr k} {
  set bottom [um [[[$block findInst u_lane$k] getBBox] yMin]]
  set names [lane_side_pins $k]
  if {$k == 5} {
    # clock entry and clocking controls share this channel, at its bottom
    lappend names clk_test clk_core rst_core_n div_align scan_mode scan_en
  }
  spread_pins $names west {M4 M6} [expr {$bottom - $channel + 0.5}] [expr {$bottom - 0.5}] 0.096
}

# South lanes' reset and scan pins go in the channel on each lane's west side.
for {set k 0} {$k < 4} {incr k} {
  set west [um [[[$block findInst u_lane$k] getBBox] xMin]]
  set names [lrange [lane_side_pins $k] [llength [channel_ports $k]] end]
  spread_pins $names south {M5 M7} [expr {$west - $channel + 1.0}] [expr {$west - 1.0}] 0.256
}

# East end of the south arm, south to north: configuration, ingest, completion, and the top's own scan
set east_names [concat [port_names "s_axil_*"] rst_cfg_n \
  [port_names "ing_cmd_*"] [port_names "ing_dat_*"] [port_names "cpl_*"]]
for {set bit 32} {$bit < 40} {incr bit} { lappend east_names "scan_in\[$bit\]" "scan_out\[$bit\]" }
spread_pins [lreverse $east_names] east {M4 M6} 4.0 [expr {$notch_y - 4.0}] 0.288

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[llength [$term getBPins]] == 0} { error "zae_top: port [$term getName] has no pin" }
}

# Scan flops
source $::env(ZAE_SCAN_SWAP_TCL)
