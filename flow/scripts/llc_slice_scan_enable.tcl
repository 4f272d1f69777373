# ============================================================================
# llc_slice_scan_enable.tcl
# Buffer tree of the scan enable by location
# ============================================================================

# scan_en reaches every scan flop, every clock gate and the four banks. The
# layout's constraints hold it low, so repair leaves the port's net alone, and
# the buffers that it did add formed a chain 22 levels deep whose longest
# nets ran 400 um. After global placement, when the loads stand near their
# final places, those buffers go, the loads are grouped by place into
# clusters, and each level of buffers into clusters of the level below,
# until the port drives a handful of buffers.

set block  [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]

# The port's own buffer stays, and the tree hangs from it
set port_loads [$enable getITerms]
set port_buffer [[lindex $port_loads 0] getInst]
if {[llength $port_loads] == 1 && [string match BUF* [[$port_buffer getMaster] getName]]} {
  foreach term [$port_buffer getITerms] {
    if {[$term isOutputSignal]} {
      set enable [$term getNet]
    }
  }
}

# ----------------------------------------------------------------------------
# Buffers placed so far
# ----------------------------------------------------------------------------

# Timed placement may buffer the net with inverter pairs as well as buffers,
# which left a tree of INVx1 pairs behind the port once the crosstalk cures
# were off, and 43 scan enable pins over the slew limit at sign-off. Every
# buffer and inverter below the port's buffer goes, and each load, which
# must see scan_en true, joins the port's net.
set tree  {}
set sinks {}
set nets  [list [list $enable 0]]
while {[llength $nets]} {
  set next {}
  foreach entry $nets {
    lassign $entry net inverted
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} {
        lappend tree $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
          }
        }
      } elseif {$inverted} {
        error "Scan enable: [$inst getName] takes scan_en inverted."
      } else {
        lappend sinks $term
      }
    }
  }
  set nets $next
}

set removed [llength $tree]
foreach term $sinks {
  $term disconnect
  $term connect $enable
}
foreach inst $tree {
  set outputs {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend outputs [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

proc centre {term} {
  set box [$term getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Buffers of one level, each driving at most fanout loads within a square bin
proc buffer_level {loads bin fanout cell level} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set size   [ord::microns_to_dbu $bin]
  set groups [dict create]
  foreach load $loads {
    lassign [centre $load] x y
    dict lappend groups "[expr {$x / $size}] [expr {$y / $size}]" $load
  }
  set inputs {}
  set index 0
  dict for {key members} $groups {
    for {set first 0} {$first < [llength $members]} {incr first $fanout} {
      set cluster [lrange $members $first [expr {$first + $fanout - 1}]]
      set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$index"]
      set net    [odb::dbNet_create $block "scan_enable_${level}_$index"]
      set sum_x 0
      set sum_y 0
      foreach load $cluster {
        lassign [centre $load] x y
        incr sum_x $x
        incr sum_y $y
        $load disconnect
        $load connect $net
      }
      foreach term [$buffer getITerms] {
        if {[$term isOutputSignal]} {
          $term connect $net
        } elseif {[$term isInputSignal]} {
          lappend inputs $term
        }
      }
      $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
      $buffer setPlacementStatus PLACED
      incr index
    }
  }
  return $inputs
}

set loads {}
foreach term [$enable getITerms] {
  if {[$term isInputSignal]} {
    lappend loads $term
  }
}
set count [llength $loads]

# Levels
set loads [buffer_level $loads 20.0  16 $::env(SCAN_ENABLE_LEAF_CELL) 1]
set leaves [llength $loads]
set loads [buffer_level $loads 80.0  12 $::env(SCAN_ENABLE_TREE_CELL) 2]
set loads [buffer_level $loads 160.0 12 $::env(SCAN_ENABLE_TREE_CELL) 3]
set loads [buffer_level $loads 640.0 12 $::env(SCAN_ENABLE_TREE_CELL) 4]
foreach load $loads {
  $load connect $enable
}

# ----------------------------------------------------------------------------
# Repeaters on the upper nets
# ----------------------------------------------------------------------------

# The upper levels span up to half the die, and their routed wires broke
# the slew limit where repair had seen none on the placement. Every load
# further than the repeater distance from its driver is reached through a
# chain of repeaters spaced evenly along the way.
proc repeat_far_loads {net limit cell prefix} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set reach  [ord::microns_to_dbu $limit]
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq ""} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set start [list [$box xCenter] [$box yCenter]]
  } else {
    set start [centre $driver]
  }
  lassign $start start_x start_y
  set added 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    lassign [centre $term] x y
    set steps [expr {int(ceil(double(abs($x - $start_x) + abs($y - $start_y)) / $reach))}]
    if {$steps < 2} continue
    set feed $net
    for {set step 1} {$step < $steps} {incr step} {
      set name "${prefix}_$::repeater_index"
      incr ::repeater_index
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block "${name}_output"]
      foreach buffer_term [$buffer getITerms] {
        if {[$buffer_term isInputSignal]} {
          $buffer_term connect $feed
        } elseif {[$buffer_term isOutputSignal]} {
          $buffer_term connect $output
        }
      }
      $buffer setLocation [expr {$start_x + ($x - $start_x) * $step / $steps}] \
                          [expr {$start_y + ($y - $start_y) * $step / $steps}]
      $buffer setPlacementStatus PLACED
      set feed $output
      incr added
    }
    $term disconnect
    $term connect $feed
  }
  return $added
}

set ::repeater_index 0
set repeaters 0
foreach net [$block getNets] {
  if {[regexp {^scan_enable_[34]_} [$net getName]]} {
    incr repeaters [repeat_far_loads $net $::env(SCAN_ENABLE_REPEATER_DISTANCE) $::env(SCAN_ENABLE_TREE_CELL) scan_enable_repeater]
  }
}
incr repeaters [repeat_far_loads $enable $::env(SCAN_ENABLE_REPEATER_DISTANCE) $::env(SCAN_ENABLE_TREE_CELL) scan_enable_repeater]

# Repair would otherwise string the leaves up again. The levels above stay
# free, so that repair can buffer their long wires.
foreach inst [$block getInsts] {
  if {[string match scan_enable_buffer_1_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "Scan enable: $removed buffers and inverters removed, $count loads under $leaves leaf buffers, [llength $loads] buffers on the port, $repeaters repeaters."
