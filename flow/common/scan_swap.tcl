# Scan flop swap: every DFFHQN becomes its SDFH twin with SE on scan_en

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: the design has no scan_en port"
}
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

# SCAN_KEEP_PLAIN names instances that stay plain flops, matched as glob patterns.
set keep_plain [expr {[info exists ::env(SCAN_KEEP_PLAIN)] ? $::env(SCAN_KEEP_PLAIN) : ""}]
proc kept_plain {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> drive flavour]} {
    continue
  }
  if {[kept_plain [$inst getName] $keep_plain]} {
    incr kept
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for $master_name"
  }

  # The twin has two more pins, which swapMaster refuses, so the flop is rebuilt in place
  # under its own name.
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable_net
  incr swapped
}

# Any other flop would be left out of the chains.
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name] && ![kept_plain [$inst getName] $keep_plain]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain]} {
  error "scan_swap: flops without a scan twin: [join $plain {, }]"
}

# clock gate test enables
# Synthesis ties the test enable of the clock gates that it adds low, so in shift their
# flops would see no clock. Every gate takes scan_en instead, and a tie left without a
# load is removed.
set joined 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $enable_net} {
    continue
  }
  if {$net ne "NULL"} {
    $test_enable disconnect
    lappend ties $net
  }
  $test_enable connect $enable_net
  incr joined
}
foreach net [lsort -unique $ties] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

puts "scan_swap: $swapped flops swapped to SDFH, $kept kept plain, $joined clock gates joined to scan_en"
