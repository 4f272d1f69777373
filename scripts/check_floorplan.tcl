# ============================================================================
# check_floorplan.tcl
# Placed layout held to the floorplan and scan targets
# ============================================================================

# Usage: openroad -no_init -exit scripts/check_floorplan.tcl, with LEVEL
# (llc_bank or llc_slice), DEF and LEF_FILES in the environment.

set level  $::env(LEVEL)
set config flow/$level/config.mk

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

set block    [ord::get_db_block]
set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "FAIL: $text"
}

proc pass {text} {
  puts "pass: $text"
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Settings of the layout flow, read from its configuration
proc setting {config name} {
  set channel [open $config]
  set text [read $channel]
  close $channel
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(.*)$" $text -> value]} {
    error "$name is not set in $config"
  }
  return [string trim $value]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set utilization_target    52.0
set utilization_tolerance 3.0

# Pin sides by group: glob pattern, then edge
set pin_sides(llc_bank) {
  {cmd_*     north} {wdata*     north} {rdata*     north} {clk   north}
  {rst_n     north} {scan_*     north} {exp_e_in*  west}  {exp_w_out* west}
  {exp_e_out* east} {exp_w_in*  east}
}
set pin_sides(llc_slice) {
  {ring_in_*  west}  {ring_out_* east}  {ring_node_id* north} {s_axi_*  north}
  {clk        north} {rst_n      north} {axi_rst_n     north} {axi_phase north}
  {scan_*     north} {exp_e_in*  west}  {exp_w_out*    west}  {exp_e_out* east}
  {exp_w_in*  east}
}

set top_layer(llc_bank)  M6
set top_layer(llc_slice) M7

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {$level eq "llc_bank"} {
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "utilization %.1f%%, target %.0f%% within %.0f points" \
      $utilization $utilization_target $utilization_tolerance]
  } else {
    pass [format "utilization %.1f%%" $utilization]
  }
} else {
  pass [format "utilization %.1f%% (no target at the top)" $utilization]
}

# ----------------------------------------------------------------------------
# Macro keep-outs
# ----------------------------------------------------------------------------

# No row and no cell may lie within the halo of a macro
set halo_x [ord::microns_to_dbu [setting $config MACRO_ROWS_HALO_X]]
set halo_y [ord::microns_to_dbu [setting $config MACRO_ROWS_HALO_Y]]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

set keepout_faults 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
      fail "row [$row getName] enters the keep-out of [$macro getName]"
      incr keepout_faults
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[overlaps $box [expr {[$mbox xMin] - $halo_x}] [expr {[$mbox yMin] - $halo_y}] \
                       [expr {[$mbox xMax] + $halo_x}] [expr {[$mbox yMax] + $halo_y}]]} {
      fail "cell [$inst getName] lies in the keep-out of [$macro getName]"
      incr keepout_faults
    }
  }
  if {$keepout_faults > 20} break
}
if {!$keepout_faults} {
  pass "keep-outs of [microns $halo_x] x [microns $halo_y] um around [llength $macros] macros"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set die [$block getDieArea]
proc edge_of {bterm die} {
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

set pin_faults 0
set pin_count  0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want ""
  foreach entry $pin_sides($level) {
    lassign $entry pattern side
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  set have [edge_of $bterm $die]
  incr pin_count
  if {$want eq ""} {
    fail "pin $name belongs to no group"
    incr pin_faults
  } elseif {$have ne $want} {
    fail "pin $name is on the $have edge, its group's is $want"
    incr pin_faults
  }
}

# Express bits leave at the height at which they enter
foreach {west east} {exp_e_in exp_e_out exp_w_out exp_w_in} {
  for {set bit 0} {$bit < 144} {incr bit} {
    set a [$block findBTerm "$west\[$bit\]"]
    set b [$block findBTerm "$east\[$bit\]"]
    if {$a eq "NULL" || $b eq "NULL"} {
      fail "express pin $west\[$bit\] or $east\[$bit\] is missing"
      incr pin_faults
      break
    }
    if {abs([[$a getBBox] yCenter] - [[$b getBBox] yCenter]) > 1} {
      fail "$west\[$bit\] and $east\[$bit\] are at different heights"
      incr pin_faults
    }
  }
}
if {!$pin_faults} {
  pass "$pin_count pins on their group's edge, express bits level across"
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

set orient_faults 0
foreach macro $macros {
  set name   [$macro getName]
  set orient [$macro getOrient]
  if {[regexp {u_lane([0-3])_} $name -> lane]} {
    set want [expr {$lane % 2 == 0 ? "MY" : "R0"}]
    if {$orient ne $want} {
      fail "$name is $orient, lane $lane wants $want"
      incr orient_faults
    }
  } elseif {[regexp {^u_bank[0-3]$} $name]} {
    if {$orient ne "R0"} {
      fail "$name is $orient, the banks stand in one orientation, R0"
      incr orient_faults
    }
  } elseif {$orient ni {R0 MY}} {
    fail "$name is $orient, the tag row is never rotated"
    incr orient_faults
  }
}

# The tag row stands on one line, in facing pairs
set tag_row {}
foreach macro $macros {
  if {![regexp {^u_bank} [$macro getName]]} {
    lappend tag_row [list [[$macro getBBox] xMin] [[$macro getBBox] yMin] $macro]
  }
}
if {$level eq "llc_slice" && [llength $tag_row]} {
  set bottoms [lsort -unique [lmap entry $tag_row {lindex $entry 1}]]
  if {[llength $bottoms] > 1} {
    fail "the tag row macros stand at [llength $bottoms] heights"
    incr orient_faults
  }
}
if {!$orient_faults} {
  pass "orientation of [llength $macros] macros"
}

# ----------------------------------------------------------------------------
# Outline, bank row and ring registers of the top
# ----------------------------------------------------------------------------

set aspect_target    1.8
set aspect_tolerance 0.05
set channel_limit    12.0
set ring_reach       20.0

if {$level eq "llc_slice"} {
  set outline_faults 0
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {abs($aspect - $aspect_target) > $aspect_tolerance} {
    fail [format "outline %.1f x %.1f um is %.2f:1, target %.1f:1" \
      [microns [$die dx]] [microns [$die dy]] $aspect $aspect_target]
    incr outline_faults
  }

  # Banks stand in one row, with channels no wider than the limit
  set row {}
  foreach macro $macros {
    if {[regexp {^u_bank[0-3]$} [$macro getName]]} {
      lappend row [list [[$macro getBBox] xMin] $macro]
    }
  }
  set row [lsort -integer -index 0 $row]
  if {[llength $row] != 4} {
    fail "[llength $row] banks placed, the row holds 4"
    incr outline_faults
  }
  for {set index 1} {$index < [llength $row]} {incr index} {
    set west [[lindex $row [expr {$index - 1}] 1] getBBox]
    set east [[lindex $row $index 1] getBBox]
    set channel [microns [expr {[$east xMin] - [$west xMax]}]]
    if {[$east yMin] != [$west yMin]} {
      fail "[[lindex $row $index 1] getName] stands off the row of the banks"
      incr outline_faults
    }
    if {$channel > $channel_limit || $channel < 0} {
      fail [format "channel of %.2f um between banks, limit %.0f um" $channel $channel_limit]
      incr outline_faults
    }
  }

  # Ring registers within reach of their edge
  set ring_count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match {u_ring_stop.in_*_q*} $name] && ![string match {u_ring_stop.out_*_q*} $name]} continue
    if {![[$inst getMaster] isSequential]} continue
    incr ring_count
    set box [$inst getBBox]
    if {[string match {u_ring_stop.in_*} $name]} {
      set reach [microns [expr {[$box xMin] - [$die xMin]}]]
    } else {
      set reach [microns [expr {[$die xMax] - [$box xMax]}]]
    }
    if {$reach > $ring_reach} {
      fail [format "ring register %s is %.1f um from its edge, limit %.0f um" $name $reach $ring_reach]
      incr outline_faults
      if {$outline_faults > 20} break
    }
  }
  if {!$ring_count} {
    fail "no ring register found"
    incr outline_faults
  }
  if {!$outline_faults} {
    pass [format "outline %.2f:1, [llength $row] banks in a row, channels at most %.0f um, %d ring registers within %.0f um of their edge" \
      $aspect $channel_limit $ring_count $ring_reach]
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set max_layer [setting $config MAX_ROUTING_LAYER]
if {$max_layer ne $top_layer($level)} {
  fail "MAX_ROUTING_LAYER is $max_layer, the level's top layer is $top_layer($level)"
} else {
  pass "MAX_ROUTING_LAYER $max_layer"
}
set limit [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
set layer_faults 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName], above $max_layer"
        incr layer_faults
      }
    }
  }
}
if {!$layer_faults} {
  pass "signal pins at or below $max_layer"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A chain runs from scan_in[k] through the SI and QN pins of scan flops to
# scan_out[k]; every scan flop must sit on one. Port, repair and hold buffers,
# inverter pairs and lockup latches may stand between the links, and a chain
# may pass through a chain of a hardened block from its scan_in[i] to its
# scan_out[i].
proc next_scan_flop {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
          return $inst
        }
        if {[regexp {^(BUF|HB|INV|CKINV|DLL)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend further [$out getNet]
            }
          }
        }
        if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> chain]} {
          set out [$inst findITerm "scan_out\[$chain\]"]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend further [$out getNet]
          }
        }
      }
    }
    set nets $further
  }
  return "NULL"
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
if {![llength $scan_flops]} {
  puts "note: no scan flops, the chains are not stitched yet and were not checked"
} else {
  set on_chain [dict create]
  foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]]} continue
    set net [$bterm getNet]
    set steps 0
    while {$net ne "NULL" && $steps < 100000} {
      set flop [next_scan_flop $net]
      if {$flop eq "NULL" || [dict exists $on_chain [$flop getName]]} break
      dict set on_chain [$flop getName] 1
      set net [[$flop findITerm QN] getNet]
      incr steps
    }
  }
  set missing [expr {[llength $scan_flops] - [dict size $on_chain]}]
  if {$missing} {
    fail "$missing of [llength $scan_flops] scan flops are on no chain"
  } else {
    pass "[llength $scan_flops] scan flops on chains"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $level FAIL, $failures findings"
  exit 1
}
puts "check_floorplan: $level pass"
