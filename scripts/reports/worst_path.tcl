# ============================================================================
# worst_path.tcl
# End of the worst path through a pin
# ============================================================================

# Path ends
proc ends_path {pin} {
  set cell [get_cells -of_objects $pin]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    return 1
  }
  regexp {^(DFF|SDF|DLL|DHL|ICG|ASYNC)} [get_property $cell ref_name]
}

# Slack in ps, 1e30 where untimed
proc slack_of {object side} {
  set slack [get_property $object slack_$side]
  expr {[string is double -strict $slack] && abs($slack) < 1e29 ? $slack : 1e30}
}

# Each step takes the load of least slack, and through a gate its output of
# least slack. Where nothing ahead is timed, the walk stops at the last pin
# it reached and reports the end as untimed.
proc worst_end {pin side} {
  for {set step 0} {$step < 500} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      return [list $pin 0 0]
    }
    set best ""
    set least 1e30
    set port 0
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slack [slack_of $load $side]
      if {$best eq "" || $slack < $least} {
        set best  $load
        set least $slack
      }
    }
    foreach output_port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      set slack [slack_of $output_port $side]
      if {$best eq "" || $slack < $least} {
        set best  $output_port
        set least $slack
        set port  1
      }
    }
    if {$best eq ""} {
      return [list $pin 0 0]
    }
    set timed [expr {$least < 1e30}]
    if {$port || [ends_path $best]} {
      return [list $best $port $timed]
    }
    set next ""
    set least 1e30
    foreach output [get_pins -of_objects [get_cells -of_objects $best] -filter "direction == output"] {
      set slack [slack_of $output $side]
      if {$next eq "" || $slack < $least} {
        set next  $output
        set least $slack
      }
    }
    if {$next eq ""} {
      return [list $best 0 $timed]
    }
    set pin $next
  }
  report_fail "no end within 500 steps from [get_full_name $pin]"
}
