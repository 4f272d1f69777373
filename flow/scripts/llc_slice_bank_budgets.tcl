# ============================================================================
# llc_slice_bank_budgets.tcl
# Bank port groups against their budgets
# ============================================================================

# The top is timed against the bank's budget view, whose arcs use each
# port's whole budget, and every input's less the input margin. A group's
# worst slack there is the time it has left, so the time outside is the
# budget less that slack, and for an input less the margin too. Any group
# over is reported at every stage.

set ::bank_port_groups {
  command     655 in  {cmd_* rst_n}
  write_data  695 in  {wdata*}
  read_data   630 out {rdata*}
  express_in  640 in  {exp_e_in* exp_w_in*}
  express_out 570 out {exp_e_out* exp_w_out*}
  scan_enable 450 in  {scan_en}
  scan_in     670 in  {scan_in*}
  scan_out    565 out {scan_out*}
}

proc report_bank_budgets {stage} {
  set over 0
  foreach bank [get_cells u_bank?] {
    set name [get_full_name $bank]
    foreach {group budget direction patterns} $::bank_port_groups {
      set worst ""
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $name/$pattern] {
          set slack [get_property $pin slack_max]
          if {![string is double -strict $slack] || abs($slack) > 1e6} continue
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
      }
      if {$worst eq ""} {
        puts [format "bank_budget %-12s %-8s %-12s %4d ps  untimed" $stage $name $group $budget]
        continue
      }
      set outside [expr {$budget - $worst - ($direction eq "in" ? $::env(BANK_INPUT_MARGIN) : 0)}]
      set verdict [expr {$worst < 0 ? "OVER" : "within"}]
      if {$worst < 0} {
        incr over
      }
      puts [format "bank_budget %-12s %-8s %-12s %4d ps  outside %7.1f  slack %7.1f  %s" \
        $stage $name $group $budget $outside $worst $verdict]
    }
  }
  puts "bank_budget $stage: $over groups over budget"
}
