# ============================================================================
# flat_timing.tcl
# Slice and its four banks timed flat
# ============================================================================

set mode     $::env(MODE)
set corner   $::env(CORNER)
set work     $::env(FLAT_WORK)
set banks    {u_bank0 u_bank1 u_bank2 u_bank3}

# ----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ----------------------------------------------------------------------------

# The kit is read as the hand-off sessions read it, with the clock gates'
# condition dropped as sign-off drops it, and every SRAM of both levels
set level flat
source scripts/handoff/libraries.tcl

# No view of the bank is read, so each instance links to the bank's netlist
read_verilog $work/llc_slice.v
read_verilog $work/llc_bank.v
link_design llc_slice

read_spef $work/llc_slice.spef
foreach bank $banks {
  read_spef -path $bank $work/llc_bank.spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Clocks are propagated once the top has a tree, and port budgets then count
# from their mean arrival. Until then every clock is ideal.
set channel [open $work/llc_slice.source]
set tree [lindex [gets $channel] 4]
close $channel

set ::clock_tree_built $tree
read_sdc constraints/llc_slice_$mode.sdc
if {$tree} {
  set_propagated_clock [all_clocks]
}

# The slice constraints derate only the top's SRAMs. The banks' SRAMs have a
# typical view alone as well, so they take the bank constraint set's 10%.
set bank_srams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $bank_srams
set_timing_derate -late  -cell_delay 1.10 $bank_srams

# ----------------------------------------------------------------------------
# Slack by bank context
# ----------------------------------------------------------------------------

# Worst slack and its endpoint, or none where no path is timed
proc worst {side args} {
  set found {none -}
  foreach path [find_timing_paths -path_delay $side {*}$args] {
    set slack [get_property $path slack]
    if {[lindex $found 0] eq "none" || $slack < [lindex $found 0]} {
      set found [list [format %.1f $slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $found
}

proc slack_line {channel context part args} {
  lassign [worst max {*}$args] setup endpoint
  lassign [worst min {*}$args] hold
  puts $channel [format "%-8s %-7s %10s %10s %s" $context $part $setup $hold $endpoint]
}

set channel [open $work/slack_${mode}_$corner.txt w]
foreach bank $banks {
  set cells [get_cells $bank/*]
  slack_line $channel $bank into   -through [get_pins $bank/* -filter "direction == input && name != clk"]
  slack_line $channel $bank out    -through [get_pins $bank/* -filter "direction == output"]
  slack_line $channel $bank within -from $cells -to $cells
}
slack_line $channel all all
close $channel

# ----------------------------------------------------------------------------
# Clock arrival at every register and macro clock pin
# ----------------------------------------------------------------------------

# Insertion is the latest arrival of the rising edge, and skew the spread of
# those arrivals. The mean that port budgets count from is taken midway
# between early and late at the registers alone, as the constraints take it.
foreach bank $banks {
  set mean_sum($bank)   0.0
  set mean_count($bank) 0
}
set channel [open $work/clocks_${mode}_$corner.txt w]
puts $channel [expr {$tree ? "propagated" : "ideal"}]
if {$tree} {
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set context [expr {[regexp {^(u_bank[0-3])/} $name -> bank] ? $bank : "top"}]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    foreach clock [get_property $pin clocks] {
      set key [get_name $clock],$context
      if {![info exists count($key)]} {
        set count($key)    0
        set earliest($key) $late
        set latest($key)   $late
      }
      incr count($key)
      set earliest($key) [expr {min($earliest($key), $late)}]
      set latest($key)   [expr {max($latest($key), $late)}]
    }
    if {$context ne "top" && ![get_property [get_cells -of_objects $pin] is_macro]} {
      set mean_sum($context) [expr {$mean_sum($context) + ($early + $late) / 2.0}]
      incr mean_count($context)
    }
  }
  foreach key [lsort [array names count]] {
    lassign [split $key ,] clock context
    puts $channel [format "%-8s %-8s %6d %8.1f %8.1f" $clock $context $count($key) $earliest($key) $latest($key)]
  }
}
close $channel

# ----------------------------------------------------------------------------
# Bank port budgets
# ----------------------------------------------------------------------------

# Groups of the budget record: name, direction, budget in ps, port pattern
set groups {
  command     in  655 {^(rst_n|cmd_valid|cmd_write|cmd_row\[|cmd_half|cmd_inject\[)}
  write_data  in  695 {^wdata\[}
  read_data   out 630 {^rdata(_valid$|\[|_corrected\[|_uncorrectable\[)}
  express_in  in  640 {^exp_[ew]_in\[}
  express_out out 570 {^exp_[ew]_out\[}
  scan_enable in  450 {^scan_en$}
  scan_in     in  670 {^scan_in\[}
  scan_out    out 565 {^scan_out\[}
}
set uncertainty 30.0

# Each budget is the time outside at the core clock period, and the rest of
# the period is the bank's own. In shift, where scan_clk runs at 10 ns, the
# bank keeps that same share, and the time outside may grow by the
# difference of the periods.
set period [get_property [get_clocks [expr {$mode eq "func" ? "clk" : "scan_clk"}]] period]
set stretch [expr {$period - 937.0}]

# An input's time outside is its latest arrival at the bank's first cell,
# and an output's is what its required time leaves after the bank's last
# cell, both counted from the bank's mean clock arrival. The worst slack
# through the pin comes with it, for the rebudget.
proc outside {pin direction mean} {
  global period uncertainty
  set longest ""
  set least   ""
  foreach leaf [get_pins -of_objects [get_nets [get_full_name $pin]]] {
    if {[get_property $leaf direction] ne [expr {$direction eq "in" ? "input" : "output"}]} continue
    foreach edge {rise fall} {
      set arrival [get_property $leaf arrival_max_$edge]
      set slack   [get_property $leaf slack_max_$edge]
      if {$arrival eq "-INF" || $slack eq "INF"} continue
      if {$direction eq "in"} {
        set time [expr {$arrival - $mean}]
      } else {
        set time [expr {$period + $mean - $uncertainty - ($arrival + $slack)}]
      }
      if {$longest eq "" || $time > $longest} {
        set longest $time
      }
      if {$least eq "" || $slack < $least} {
        set least $slack
      }
    }
  }
  expr {$longest eq "" ? {} : [list $longest $least]}
}

set channel [open $work/budgets_${mode}_$corner.txt w]
foreach bank $banks {
  set mean [expr {$mean_count($bank) ? $mean_sum($bank) / $mean_count($bank) : 0.0}]
  foreach {group direction budget pattern} $groups {
    set allowed [expr {round($budget + $stretch)}]
    set measured ""
    set worst_slack ""
    set worst_pin ""
    foreach pin [get_pins $bank/* -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]"] {
      if {![regexp $pattern [get_name $pin]]} continue
      set found [outside $pin $direction $mean]
      if {![llength $found]} continue
      lassign $found time slack
      if {$measured eq "" || $time > $measured} {
        set measured  $time
        set worst_pin [get_name $pin]
      }
      if {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
      }
    }
    if {$measured eq ""} {
      puts $channel [format "%-8s %-12s %-4s %5d %8s %8s" $bank $group $direction $allowed none none]
    } else {
      puts $channel [format "%-8s %-12s %-4s %5d %8.1f %8.1f %s" $bank $group $direction $allowed $measured $worst_slack $worst_pin]
    }
  }

  # Clock latency from the root to the bank's clock pin, and on to the mean
  # of its registers, taken at the bank's first clock cell
  if {!$tree} {
    puts $channel [format "%-8s %-12s %-4s %5d %8s %8s" $bank clock_top clk 200 none -]
    puts $channel [format "%-8s %-12s %-4s %5d %8s %8s" $bank clock_bank clk 250 none -]
    continue
  }
  set arrival 0.0
  foreach leaf [get_pins -of_objects [get_nets $bank/clk] -filter "direction == input"] {
    set arrival [expr {max($arrival, [get_property $leaf arrival_max_rise])}]
  }
  puts $channel [format "%-8s %-12s %-4s %5d %8.1f %8s clk" $bank clock_top clk 200 $arrival -]
  puts $channel [format "%-8s %-12s %-4s %5d %8.1f %8s clk" $bank clock_bank clk 250 [expr {$mean - $arrival}] -]
}
close $channel
