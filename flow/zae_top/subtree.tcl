# zae_top: pads below each register tap so that its subtrees arrive together

# Clock pins of the flops below a net, through clock buffers and clock gates
proc subtree_flops {net} {
  set flops {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {$current eq "NULL"} continue
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[[$inst getMaster] isSequential]} {
        lappend flops "[$inst getName]/[[$term getMTerm] getName]"
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $flops
}

proc sample {pins size} {
  set step [expr {max(1, [llength $pins] / $size)}]
  set picked {}
  for {set i 0} {$i < [llength $pins]} {incr i $step} { lappend picked [lindex $pins $i] }
  return $picked
}

set subtree_pad_delay 24.6
estimate_parasitics -placement
foreach tap [[ord::get_db_block] getInsts] {
  if {![regexp {^clk_tap_(region[0-9]+|cfg|cfg_far)$} [$tap getName] -> name]} continue
  set clock_name [expr {[string match cfg* $name] ? "clk_cfg" : "clk_core"}]
  set children {}
  foreach term [[[$tap findITerm Y] getNet] getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set flops [subtree_flops [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set flops [subtree_flops [[$inst findITerm Y] getNet]]
    } else {
      continue
    }
    if {![llength $flops]} continue
    lappend children [list $term [mean_arrival [sample $flops 40] $clock_name] [llength $flops]]
  }
  if {[llength $children] < 2} continue
  set latest [tcl::mathfunc::max {*}[lmap child $children {lindex $child 1}]]
  set index 0
  foreach child $children {
    lassign $child term arrival count
    set pads [expr {int(floor(($latest - $arrival) / $subtree_pad_delay + 0.5))}]
    puts [format "zae_top: %s subtree %s, %d flops, %.1f ps, %d pads" [$tap getName] \
      [[$term getInst] getName] $count $arrival $pads]
    if {$pads > 0} { pad_input $term "[$tap getName]_sub$index" $pads }
    incr index
  }
}
