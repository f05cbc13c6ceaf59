# Scan stitch by location after global placement: chain k runs from scan_in[first + k] to scan_out[first + k]

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]
set avoid_last [expr {[info exists ::env(SCAN_AVOID_LAST)] ? $::env(SCAN_AVOID_LAST) : ""}]
set domain_order [expr {[info exists ::env(SCAN_DOMAIN_ORDER)] ? $::env(SCAN_DOMAIN_ORDER) : ""}]
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# The clock port (or other source) behind a flop, through buffers, inverters and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
      return [$inst getName]
    }
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

# Rows of bins 5.4 um high, taken bottom to top, each bin row in alternate directions.
proc serpentine {insts} {
  set bin [ord::microns_to_dbu 5.4]
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set row [expr {[$box yMin] / $bin}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [$inst getName] $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  return [lmap item $ordered {lindex $item 3}]
}

proc add_buffer {master name location input output} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A spot inside the core next to a port, for the port's buffer.
proc beside_port {bterm} {
  set pin [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set margin [ord::microns_to_dbu 1.0]
  set x [expr {min(max([$pin xMin], [$core xMin] + $margin), [$core xMax] - 2 * $margin)}]
  set y [expr {min(max([$pin yMin], [$core yMin] + $margin), [$core yMax] - 2 * $margin)}]
  return [list $x $y]
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_source [$inst findITerm CLK]] $inst
  }
}
# One pass through each domain keeps every chain to at most one change of clock.
# SCAN_DOMAIN_ORDER names the domains that go first. A later clock should lead, so that
# the change needs no hold repair.
set order {}
foreach domain [concat $domain_order [lsort [dict keys $domains]]] {
  if {$domain ni $order && [dict exists $domains $domain]} {
    lappend order $domain
  }
}
set flops {}
foreach domain $order {
  lappend flops {*}[serpentine [dict get $domains $domain]]
  puts "scan_stitch: [llength [dict get $domains $domain]] flops on $domain"
}

set total [llength $flops]
if {$total < $chain_count} {
  error "scan_stitch: $total scan flops for $chain_count chains"
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set members [lrange $flops $first $last]

  # No chain may end on a synchronizer's first stage.
  if {$avoid_last ne ""} {
    set end [expr {[llength $members] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
      if {![string match $avoid_last [[lindex $members $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      error "scan_stitch: chain $chain holds only synchronizer first stages"
    }
    set swap [lindex $members $index]
    lset members $index [lindex $members $end]
    lset members $end $swap
  }

  # scan_in to the first flop, through a port buffer
  set port [expr {$first_port + $chain}]
  set in_port [$block findBTerm "scan_in\[$port\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$port\]"]
    $in_port connect $in_net
  }
  set link [odb::dbNet_create $block "scan_in_buffered\[$chain\]"]
  add_buffer $buffer_master "scan_in_buffer_$chain" [beside_port $in_port] $in_net $link

  foreach flop $members {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $link
    set link [[$flop findITerm QN] getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block "[$flop getName]_scan_out"]
      [$flop findITerm QN] connect $link
    }
  }

  # The RTL ties scan_out low. The last flop replaces that tie, through a port buffer,
  # and a tie cell left without loads goes with its net.
  set out_port [$block findBTerm "scan_out\[$port\]"]
  set old_net [$out_port getNet]
  set driver [expr {$old_net eq "NULL" ? "" : [net_driver $old_net]}]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set old_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $link
  } else {
    if {$old_net ne "NULL"} {
      $out_port disconnect
    }
    set port_net [odb::dbNet_create $block "scan_out_port\[$port\]"]
    $out_port connect $port_net
    add_buffer $buffer_master "scan_out_buffer_$chain" [beside_port $out_port] $link $port_net
  }
  if {$old_net ne "NULL" && [net_loads $old_net] == 0} {
    set tie [net_driver $old_net]
    if {$tie ne "" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$tie getInst]
    }
    odb::dbNet_destroy $old_net
  }

  puts $report "chain $chain length [llength $members]"
  foreach flop $members {
    puts $report "  [$flop getName]"
  }
  puts "scan_stitch: chain $chain has [llength $members] flops"
}
close $report
