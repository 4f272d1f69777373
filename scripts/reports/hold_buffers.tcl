# ============================================================================
# hold_buffers.tcl
# Hold buffers of one level by end class, with clock skew
# ============================================================================

set report_name hold_buffers
set design      $::env(LEVEL)
set corner      $::env(CORNER)
set def         $::env(DEF_FILE)
set spef        $::env(SPEF_FILE)
set lefs        $::env(LEF_FILES)
set work        $::env(REPORT_WORK)
source scripts/reports/read_layout.tcl
source scripts/reports/worst_path.tcl

set classes {port macro scan register other}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc is_buffer {cell} {
  regexp {^(BUF|HB|INV|CKINV)} [get_property $cell ref_name]
}

# ----------------------------------------------------------------------------
# Ends and driver of each hold buffer
# ----------------------------------------------------------------------------

# First driver behind the buffers
proc driver_of {cell} {
  for {set step 0} {$step < 1000} {incr step} {
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    if {![llength $net]} {
      return {}
    }
    set port [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $port]} {
      return [list port $port]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      return {}
    }
    set cell [get_cells -of_objects $driver]
    if {![is_buffer $cell]} {
      return [list pin $driver]
    }
  }
  report_fail "no driver within 1000 buffers of [get_full_name $cell]"
}

# Class of one end pin. A scan lockup latch sits on a chain alone, so its D
# counts as a scan input.
proc end_class {pin port} {
  if {$port} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set port_name [get_property $pin lib_pin_name]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    return macro
  }
  if {$port_name eq "SI" && [string match SDF* $master]} {
    return scan
  }
  if {$port_name eq "D" && [string match DLL* $master]} {
    return scan
  }
  if {$port_name eq "D" && [regexp {^(DFF|SDF|DHL|ASYNC)} $master]} {
    return register
  }
  return other
}

set buffers [get_cells -quiet hold*]
if {![llength $buffers]} {
  report_fail "no hold buffer in [file tail $def]"
}

# Class, count and area of each buffer
foreach class $classes {
  set count($class) 0
  set area($class)  0.0
  set ends($class)  0
}
foreach buffer $buffers {
  set master [[sta::sta_to_db_inst $buffer] getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

  # The end is that of the worst hold path through the buffer, and an input
  # port on the driving side makes a port path of it too
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  lassign [worst_end $output min] end port timed
  set class [end_class $end $port]
  if {[lindex [driver_of $buffer] 0] eq "port"} {
    set class port
  }
  incr count($class)
  set area($class) [expr {$area($class) + $cell_area}]
}

# ----------------------------------------------------------------------------
# Skew of the hold paths through the buffers
# ----------------------------------------------------------------------------

# Each end reached through a hold buffer is classed as a buffer is, by its
# own pin and the start of its worst hold path. Skew is the capture clock's
# arrival at the end less the launch clock's arrival at the start, before
# the pessimism that reconvergence removes. An input port launches at its
# input delay, which every constraint set of the project counts from a
# register's clock arrival with a minimum of 0.
set outputs [get_pins -of_objects $buffers -filter "direction == output"]
set paths [find_timing_paths -path_delay min -through $outputs -endpoint_path_count 1 \
             -group_path_count 10000000]
if {![llength $paths]} {
  report_fail "no hold path passes a hold buffer"
}

# Everything is taken from the paths first, since a later query of a pin's
# arrival may free them
set records {}
foreach path $paths {
  set points [get_property $path points]
  lappend records [list [get_property $path startpoint] [get_property $path endpoint] \
    [get_property [lindex $points 0] arrival] [expr {[$path target_clk_delay] * 1e12}] \
    [get_property $path slack]]
}

# Skew and slack of each end
set channel [open $::env(ENDS_FILE).new w]
foreach class $classes {
  set skews($class)  {}
  set slacks($class) {}
}
set untimed 0
foreach record $records {
  lassign $record start end first capture slack
  set start_name [get_full_name $start]
  set end_name   [get_full_name $end]
  set from_port  [expr {[string first / $start_name] < 0}]
  set class [end_class $end [expr {[string first / $end_name] < 0}]]
  if {$from_port} {
    set class port
    set launch $first
  } else {
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] \
                     -filter "direction == input && is_clock == 1"]
    if {[llength $clock_pin] != 1} {
      incr untimed
      continue
    }
    set launch [get_property $clock_pin arrival_min_rise]
  }
  set skew [expr {$capture - $launch}]
  lappend skews($class)  $skew
  lappend slacks($class) $slack
  incr ends($class)
  puts $channel [format "%-8s %8.1f %8.1f %8.1f %8.1f %s %s" $class $slack $launch $capture $skew $start_name $end_name]
}
close $channel
file rename -force $::env(ENDS_FILE).new $::env(ENDS_FILE)

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

puts [format "%s: %s %s, %d hold buffers, %d hold paths at %s, %d without a launch clock" \
  $report_name $design [file tail $def] [llength $buffers] [llength $paths] $corner $untimed]
puts [format "%s: %-9s %-9s %7s %9s %6s %10s %9s %10s" $report_name level class buffers "area um2" \
  ends "skew mean" "skew max" "slack min"]
set total_count 0
set total_area  0.0
foreach class $classes {
  incr total_count $count($class)
  set total_area [expr {$total_area + $area($class)}]
  if {[llength $skews($class)]} {
    set mean  [format %.1f [expr {[tcl::mathop::+ {*}$skews($class)] / [llength $skews($class)]}]]
    set most  [format %.1f [tcl::mathfunc::max {*}$skews($class)]]
    set least [format %.1f [tcl::mathfunc::min {*}$slacks($class)]]
  } else {
    lassign {- - -} mean most least
  }
  puts [format "%s: %-9s %-9s %7d %9.1f %6d %10s %9s %10s" $report_name $design $class $count($class) \
    $area($class) $ends($class) $mean $most $least]
}
puts [format "%s: %-9s %-9s %7d %9.1f" $report_name $design total $total_count $total_area]
