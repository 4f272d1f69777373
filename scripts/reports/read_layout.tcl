# ============================================================================
# read_layout.tcl
# One level's layout, parasitics and constraints at one corner
# ============================================================================

proc report_fail {text} {
  global report_name
  puts "$report_name: $text: FAIL"
  exit 1
}

foreach file [concat $lefs [list $def]] {
  if {![file exists $file]} {
    report_fail "$file is missing"
  }
}

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

# Kit, SRAM and bank views
suppress_msg 1212
set level $design
source scripts/handoff/libraries.tcl

foreach lef $lefs {
  read_lef $lef
}
read_def $def

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$spef eq "placement"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set tree 0
} else {
  if {![file exists $spef]} {
    report_fail "$spef is missing"
  }
  read_spef $spef
  set tree 1

  # A driver without parasitics is allowed only where its net has no load,
  # or on a tie cell, which the extraction leaves without wires
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set missing 0
  set listing 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set listing 1
      continue
    }
    if {[regexp {^Found} $line]} {
      set listing 0
      continue
    }
    if {!$listing || [string trim $line] eq ""} continue
    set pin [sta::find_pin [string trim $line]]
    if {$pin eq "NULL"} {
      report_fail "unannotated driver [string trim $line] is not found"
    }
    if {![$pin is_top_level_port] && [string match TIE* [get_property [$pin instance] ref_name]]} continue
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      incr loads [[$connected next] is_load]
    }
    $connected finish
    if {$loads} {
      incr missing
    }
  }
  if {$missing} {
    report_fail "$missing loaded drivers have no parasitics in [file tail $spef]"
  }
}

# ----------------------------------------------------------------------------
# Constraints of the functional mode
# ----------------------------------------------------------------------------

# A routed layout has its clock tree, so clocks are propagated and port
# budgets count from the mean arrival. Placement keeps them ideal.
set ::clock_tree_built $tree
read_sdc constraints/${design}_func.sdc
if {$tree} {
  set_propagated_clock [all_clocks]
}
