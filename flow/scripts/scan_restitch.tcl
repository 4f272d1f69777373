# ============================================================================
# scan_restitch.tcl
# Scan chains ordered by clock leaf after the tree
# ============================================================================

# The chains were stitched by place before the tree existed, so neighbours
# in a chain often hang on different leaves, and the tree's skew between
# them cost the top some 6,000 hold cells on scan inputs. Each run of flops
# keeps its flops, its ends and its length, and is ordered again: its leaves
# in a tour from the run's fixed end, each leaf's flops in turn, so a hold
# check across leaves remains only where the tour steps to a leaf. A top
# chain has a run on each side of its bank chains, a bank chain one run.

set block [ord::get_db_block]

proc flop_place {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nearest-neighbour order of places from a point; returns the indices
proc tour {places from} {
  set left [lsearch -all [lrepeat [llength $places] x] x]
  set order {}
  set here $from
  while {[llength $left]} {
    set best [lindex $left 0]
    set best_distance [manhattan $here [lindex $places $best]]
    foreach index $left {
      set distance [manhattan $here [lindex $places $index]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lappend order $best
    set here [lindex $places $best]
    set left [lsearch -all -inline -not -exact $left $best]
  }
  return $order
}

# Flops of a run in leaf order, leaving from the place given
proc leaf_order {flops from} {
  set leaves [dict create]
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    dict lappend leaves [expr {$net eq "NULL" ? "" : [$net getName]}] $inst
  }
  set groups [dict values $leaves]
  set centres {}
  foreach group $groups {
    set x 0
    set y 0
    foreach inst $group {
      lassign [flop_place $inst] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    lappend centres [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
  }
  set ordered {}
  set here $from
  foreach index [tour $centres $from] {
    set group [lindex $groups $index]
    set places [lmap inst $group {flop_place $inst}]
    foreach member [tour $places $here] {
      lappend ordered [lindex $group $member]
    }
    set here [flop_place [lindex $ordered end]]
  }
  return $ordered
}

# Buffers and inverters whose outputs load nothing, after the scan inputs
# left them
proc remove_dead_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master] || [$inst isDoNotTouch]} continue
      set output ""
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          set output $term
        }
      }
      if {$output eq ""} continue
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# ----------------------------------------------------------------------------
# Runs of each chain
# ----------------------------------------------------------------------------

# scan_chains.txt of the placement names each chain's flops in order, with
# the bank chains between the two runs. The order after the tree goes to
# scan_chains_tree.txt.
set channel [open $::env(RESULTS_DIR)/scan_chains.txt]
set chains {}
while {[gets $channel line] >= 0} {
  set name [string trim $line]
  if {[string match chain* $name]} {
    lappend chains [dict create header $name before {} banks {} after {}]
    continue
  }
  set entry [lindex $chains end]
  if {[string match u_bank*/scan_in* $name]} {
    dict lappend entry banks $name
  } elseif {[llength [dict get $entry banks]]} {
    dict lappend entry after $name
  } else {
    dict lappend entry before $name
  }
  lset chains end $entry
}
close $channel

# Scan inputs of a run in turn from the net given; returns the last QN net
proc stitch {run previous} {
  foreach inst $run {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  return $previous
}

set report [open $::env(RESULTS_DIR)/scan_chains_tree.txt w]
set changed 0
foreach entry $chains {
  set header [dict get $entry header]
  regexp {^chain (\d+)} $header -> chain
  set before [lmap name [dict get $entry before] {$block findInst $name}]
  set after  [lmap name [dict get $entry after] {$block findInst $name}]

  if {![llength [dict get $entry banks]]} {
    # One run between its first and last flop, both kept
    set first [lindex $before 0]
    set last  [lindex $before end]
    set before [concat [list $first] [leaf_order [lrange $before 1 end-1] [flop_place $first]] [list $last]]
    stitch [lrange $before 1 end] [[$first findITerm QN] getNet]
  } else {
    # The run before the bank keeps its first flop, beside scan_in
    set first [lindex $before 0]
    set before [concat [list $first] [leaf_order [lrange $before 1 end] [flop_place $first]]]
    set previous [stitch [lrange $before 1 end] [[$first findITerm QN] getNet]]
    [[$block findInst scan_lockup_to_bank_$chain] findITerm D] connect $previous

    # The run after the bank keeps its last flop, beside scan_out, and is
    # ordered backwards from it
    set last [lindex $after end]
    set after [concat [lreverse [leaf_order [lrange $after 0 end-1] [flop_place $last]]] [list $last]]
    stitch $after [[[$block findInst scan_lockup_from_bank_$chain] findITerm Q] getNet]
  }

  puts $report $header
  foreach inst $before {
    puts $report "  [$inst getName]"
  }
  foreach name [dict get $entry banks] {
    puts $report "  $name"
  }
  foreach inst $after {
    puts $report "  [$inst getName]"
  }
  incr changed [expr {[llength $before] + [llength $after]}]
}
close $report

puts "Scan restitch: $changed flops ordered by clock leaf, [remove_dead_buffers] buffers without loads removed."
