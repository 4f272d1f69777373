# ============================================================================
# slice_power.tcl
# Slice and bank power at TT from the workload
# ============================================================================

set work   $::env(POWER_WORK)
set limit  $::env(POWER_LIMIT_MW)
set banks  {u_bank0 u_bank1 u_bank2 u_bank3}
set levels [concat top $banks]

# ----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ----------------------------------------------------------------------------

set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $libraries/asap7sc7p5t_${family}_${vt}_TT_nldm_${date}.lib.gz
  }
  read_liberty $libraries/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}

# The SRAMs have a typical view alone. Their power is not taken from it.
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64} {
  read_liberty $libraries/$sram.lib
}

# No view of the bank is read, so each instance links to the bank's netlist
read_verilog $::env(POWER_TOP_NETLIST)
read_verilog $::env(POWER_BANK_NETLIST)
link_design llc_slice

read_spef $::env(POWER_TOP_SPEF)
foreach bank $banks {
  read_spef -path $bank $::env(POWER_BANK_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints and activity
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/llc_slice_func.sdc
set_propagated_clock [all_clocks]

read_vcd -scope llc_tb/dut $::env(POWER_VCD)

# ----------------------------------------------------------------------------
# Locked SRAM figures
# ----------------------------------------------------------------------------

# mW a macro, from the [power.macro_mw] table of a level's limits
proc macro_figures {path} {
  set figures {}
  set section ""
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    set line [string trim [regsub {#.*} $line {}]]
    if {[regexp {^\[+([^]]+)\]+$} $line -> section]} continue
    if {$section eq "power.macro_mw" && [regexp {^(\w+)\s*=\s*([0-9.]+)$} $line -> name value]} {
      dict set figures $name $value
    }
  }
  close $channel
  return $figures
}

set sram_mw [dict merge [macro_figures signoff/llc_slice.limits.toml] \
                        [macro_figures signoff/llc_bank.limits.toml]]
if {[dict size $sram_mw] != 4} {
  puts "power: [dict size $sram_mw] locked SRAM figures in the limits, 4 expected: FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Power of every cell by level and class
# ----------------------------------------------------------------------------

# The names that the flow gives its own buffers and clock cells decide the
# class first, then the cell's kind
set name_classes {
  clock       {clkbuf* clkload* cts* macro_clock*}
  hold        {hold*}
  repair      {rebuffer* split* wire* load_slew* max_cap* max_length*}
  port        {input* output* port_buffer* bank_output_buffer*}
  scan_enable {scan_enable_buffer* scan_enable_repeater*}
}
set classes {sram clock register combinational repair hold port scan_enable}
set parts   {internal switching leakage locked}

set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}

proc cell_class {inst name full} {
  global name_classes registers
  foreach {class patterns} $name_classes {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $class
      }
    }
  }
  if {[get_property $inst is_clock_gate]} {
    return clock
  }
  if {[dict exists $registers $full]} {
    return register
  }
  return combinational
}

foreach level $levels {
  foreach class $classes {
    foreach part $parts {
      set sum($level,$class,$part) 0.0
    }
    set count($level,$class) 0
  }
  foreach flavour {LVT RVT SLVT} {
    set leakage($level,$flavour) 0.0
  }
}
array set flavour_of {L LVT R RVT SL SLVT}
array set origins {vcd 0 clock 0 other 0}
set pins 0

set scene [sta::cmd_scene]
set table [open $work/instances.tsv w]
puts $table "instance\tcell\tclass\tinternal_mw\tswitching_mw\tleakage_mw\tlocked_mw"
set left [open $work/unannotated.txt w]

foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  set full  [get_full_name $inst]
  set cell  [get_property $inst ref_name]
  set level [expr {[regexp {^(u_bank[0-3])/} $full -> bank] ? $bank : "top"}]

  # The SRAMs count at their locked figure, whatever the timer gives them
  if {[dict exists $sram_mw $cell]} {
    set class sram
    set power [list 0.0 0.0 0.0 [dict get $sram_mw $cell]]
  } else {
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $cell -> tag]} {
      puts "power: $full is a $cell, of no threshold flavour: FAIL"
      exit 1
    }
    set class [cell_class $inst [get_name $inst] $full]
    set power {}
    foreach watts [lrange [sta::instance_power $inst $scene] 0 2] {
      lappend power [expr {$watts * 1e3}]
    }
    lappend power 0.0
    set key $level,$flavour_of($tag)
    set leakage($key) [expr {$leakage($key) + [lindex $power 2]}]
  }
  foreach part $parts value $power {
    set sum($level,$class,$part) [expr {$sum($level,$class,$part) + $value}]
  }
  incr count($level,$class)
  puts $table [join [list $full $cell $class {*}$power] \t]

  # Pins of the clock network take the activity of their clock, which the
  # timer puts before the dump's. Every other connected pin must have its
  # own activity from the dump.
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "internal"} continue
    if {![llength [get_nets -quiet -of_objects $pin]]} continue
    set activity [get_property $pin activity]
    set origin [lindex $activity 2]
    incr pins
    if {$origin in {vcd clock}} {
      incr origins($origin)
    } else {
      incr origins(other)
      puts $left "[get_full_name $pin] $activity"
    }
  }
}
close $table
close $left

if {$pins == 0} {
  puts "power: no cell pins to report on: FAIL"
  exit 1
}

# Every SRAM must be found, 13 at the top and 12 in each bank
foreach level $levels {
  set expected [expr {$level eq "top" ? 13 : 12}]
  if {$count($level,sram) != $expected} {
    puts "power: $level holds $count($level,sram) SRAMs with a locked figure, $expected expected: FAIL"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc members {column} {
  global banks
  switch $column {
    banks   {return $banks}
    slice   {return [concat top $banks]}
    default {return [list $column]}
  }
}

# mW of some classes and parts in one column
proc figure {column classes parts} {
  global sum
  set total 0.0
  foreach level [members $column] {
    foreach class $classes {
      foreach part $parts {
        set total [expr {$total + $sum($level,$class,$part)}]
      }
    }
  }
  return $total
}

proc flavour_figure {column flavour} {
  global leakage
  set total 0.0
  foreach level [members $column] {
    set total [expr {$total + $leakage($level,$flavour)}]
  }
  return $total
}

set out [open $work/report.txt w]

proc say {line} {
  global out
  puts $out $line
}

proc row {label values {format %9.2f}} {
  set line [format "%-22s" $label]
  foreach value $values {
    append line [format $format $value]
  }
  say $line
}

set columns [concat $levels banks slice]
set labels {
  sram          "SRAM macros (locked)"
  clock         "Clock network"
  register      "Registers"
  combinational "Combinational logic"
  repair        "Repair buffers"
  hold          "Hold buffers"
  port          "Port buffers"
  scan_enable   "Scan enable tree"
}
set cell_classes [lrange $classes 1 end]

say "Power of llc_slice at TT (0.7 V, 25 C) in mW, activity of the workload run"
say "  top   $::env(POWER_TOP_NETLIST)"
say "  bank  $::env(POWER_BANK_NETLIST)"
say ""
say "By class and level"
row "" $columns %9s
foreach {class label} $labels {
  set values {}
  foreach column $columns {
    lappend values [figure $column $class $parts]
  }
  row $label $values
}
foreach {label selected} [list "Standard cells" $cell_classes "Total" $classes] {
  set values {}
  foreach column $columns {
    lappend values [figure $column $selected $parts]
  }
  row $label $values
}
say ""

say "Standard cells by component"
row "" $columns %9s
foreach part {internal switching leakage} {
  set values {}
  foreach column $columns {
    lappend values [figure $column $cell_classes $part]
  }
  row [string totitle $part] $values %9.3f
}
say ""

say "Standard cell leakage by threshold flavour"
row "" $columns %9s
foreach flavour {LVT RVT SLVT} {
  set values {}
  foreach column $columns {
    lappend values [flavour_figure $column $flavour]
  }
  row $flavour $values %9.3f
}
say ""

say "Slice by class, with cell counts"
say [format "%-22s %7s %9s %9s %9s %9s" "" cells internal switching leakage total]
foreach {class label} $labels {
  set cells 0
  foreach level $levels {
    incr cells $count($level,$class)
  }
  set values {- - -}
  if {$class ne "sram"} {
    set values {}
    foreach part {internal switching leakage} {
      lappend values [format %.3f [figure slice $class $part]]
    }
  }
  say [format "%-22s %7d %9s %9s %9s %9.2f" $label $cells {*}$values [figure slice $class $parts]]
}
say ""

say "Connected cell pins by the source of their activity"
foreach {origin label} {vcd "the dump" clock "their clock" other "neither"} {
  say [format "  %-12s %7d %8.3f%%" $label $origins($origin) [expr {100.0 * $origins($origin) / $pins}]]
}
say [format "  %-12s %7d" total $pins]
say ""

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set slice [figure slice $classes $parts]
set share [expr {100.0 * $origins(other) / $pins}]
set pass  [expr {$share <= 1.0 && $slice <= $limit}]
set verdict [format "power: slice %.1f mW at TT (top's workload), limit %.1f mW, %.2f%% of pins without activity: %s" \
  $slice $limit $share [expr {$pass ? "PASS" : "FAIL"}]]
say $verdict
close $out
puts $verdict
exit [expr {$pass ? 0 : 1}]
