# ============================================================================
# check_placed.tcl
# Constraint, macro and supply checks of a placed database
# ============================================================================

# Run through the layout flow's "run" target, which sets its environment.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)

set block    [ord::get_db_block]
set failures {}

proc fail {text} {
  upvar failures failures
  lappend failures $text
  puts "FAIL: $text"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The project's own file is read, not the flow's copy, so that a name that
# matches nothing shows as the timer's warning.
tee -variable sdc_log [list read_sdc $::env(CHECK_SDC)]
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {not found|no match|matches nothing} $line]} {
    fail "constraint matches nothing: $line"
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning} $line]} {
    fail "constraints: $line"
  }
}
puts "check_setup: [llength [split [string trim $setup_log] "\n"]] lines of findings"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    fail "macro $name is off the manufacturing grid"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$term getMTerm] getName] is not connected"
    }
  }
}

# Before detailed placement the cells sit off their rows, so only the grid's
# own shapes can be traced.
set grid_args {}
if {[regexp {^(2_|3_[1-4]_)} $::env(CHECK_ODB)]} {
  set grid_args -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_args} message]} {
    fail "supply net $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
  puts "check_placed: [llength $failures] failures in $::env(CHECK_ODB) with [file tail $::env(CHECK_SDC)]"
  exit 1
}
puts "check_placed: pass, $::env(CHECK_ODB) with [file tail $::env(CHECK_SDC)]"
