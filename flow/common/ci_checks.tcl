# Placement checks for CI: constraints, macros and supplies
source $::env(SCRIPTS_DIR)/util.tcl

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ZAE_CHECK_DATABASE)
source $::env(LAYER_PARASITICS_FILE)

set failures {}

# constraints
# The SDC is read from its source, so that a name matching nothing is reported (the
# Makefile fails on that message), and every endpoint must be timed. check_setup
# returns 1 when it finds nothing.
set sdc $::env(ZAE_CHECK_SDC)
read_sdc $sdc

# OpenSTA passes no edge through a clock gate whose SE is held high, so in shift every
# register behind a gate would look unclocked. The check lifts that one case analysis,
# and sign-off times those registers with it.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
        -multiple_clock -loops -generated_clocks]} {
  lappend failures "$sdc leaves paths unconstrained or clocks undefined"
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
for {set index 0} {$index < [llength $macros]} {incr index} {
  set macro [lindex $macros $index]
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$macro getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$macro getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other [lrange $macros [expr {$index + 1}] end] {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# supplies
# Cells that repair added have no supply nets until the rules are applied again.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      lappend failures "supply net [$net getName]: $message"
    }
  }
}

foreach failure $failures {
  puts "ci_checks: FAIL $failure"
}
if {[llength $failures]} {
  error "ci_checks: [llength $failures] failures"
}
puts "ci_checks: constraints, macros and supplies pass"
