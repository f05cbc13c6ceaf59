# zae_top power grid, M1 to M9, fed from bump sites on M9

# The flow sources this file twice, as PDN_TCL ahead of pdngen and as POST_PDN_TCL after it.
# The second pass adds the bump sites to the finished grid.
if {![info exists ::zae_grid_defined]} {
  set ::zae_grid_defined 1

  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
  global_connect

  set_voltage_domain -name CORE -power VDD -ground VSS

  # Core grid
  # M8 and M9 carry the current from the bumps. Both run on a 12.5 um pitch per rail, so that
  # every 16 um bump pad covers at least one strap of its own rail.
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 2.4
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 2.4

  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # Cut pitches keep the via arrays inside the deck's V6 and V8 spacing, which pdngen's
  # default arrays break.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Lanes
  # The lanes bring their supplies out on M6 straps, and the M7 straps above them connect down.
  define_pdn_grid -name lanes -macro -cells zae_lane -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

  # Zone table
  define_pdn_grid -name zone_table -macro -cells fakeram_256x64 -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
  add_pdn_connect -grid zone_table -layers {M4 M5}

  return
}

# Bump sites
# Each rail has a bump every 50 um in x and y, and the VSS array sits diagonally between the
# VDD bumps. A bump lands on the M9 straps of its rail under its 16 um pad. Those strap pieces
# become the block's supply pins, and their centre points are written out as the sign-off
# power sources. Bumps whose pad would touch the PHY notch are left out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch_x [expr {$::env(ZAE_NOTCH_X) * [$die dx]}]
set notch_y [expr {$::env(ZAE_NOTCH_Y) * [$die dy]}]
set m9 [[ord::get_db_tech] findLayer M9]
set bump_pitch [expr {50 * $dbu}]
set pad_half [expr {8 * $dbu}]

set sources {}
foreach {net_name first} {VDD 25 VSS 50} {
  set net [$block findNet $net_name]
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} { set term [odb::dbBTerm_create $net $net_name] }
  $term setSigType [$net getSigType]
  $term setIoType INOUT
  $term setSpecial

  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $m9 || [$wire isVia]} continue
      lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }

  for {set x [expr {$first * $dbu}]} {$x + $pad_half <= [$die xMax]} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$first * $dbu}]} {$y + $pad_half <= [$die yMax]} {set y [expr {$y + $bump_pitch}]} {
      if {$x + $pad_half > $notch_x && $y + $pad_half > $notch_y} continue
      foreach strap $straps {
        lassign $strap x1 y1 x2 y2
        set centre [expr {($x1 + $x2) / 2}]
        if {$centre < $x - $pad_half || $centre > $x + $pad_half} continue
        if {$y1 > $y - $pad_half || $y2 < $y + $pad_half} continue
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $m9 $x1 [expr {$y - $pad_half}] $x2 [expr {$y + $pad_half}]
        $pin setPlacementStatus FIRM
        foreach offset {-6 -2 2 6} {
          lappend sources [list $net_name [expr {$centre / double($dbu)}] [expr {($y + $offset * $dbu) / double($dbu)}]]
        }
      }
    }
  }
}

set file [open $::env(ZAE_POWER_SOURCES) w]
puts $file "# bump sites of zae_top: layer, x, y in um on the M9 straps under each pad"
puts $file "\[power.sources\]"
foreach net_name {VDD VSS} {
  set points {}
  foreach source $sources {
    lassign $source name x y
    if {$name eq $net_name} { lappend points [format {["M9", %.3f, %.3f]} $x $y] }
  }
  puts $file "$net_name = \[[join $points {, }]\]"
  puts "zae_top: [llength $points] $net_name source points"
}
close $file
