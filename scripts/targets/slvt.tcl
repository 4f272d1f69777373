# ============================================================================
# slvt.tcl
# Share of SLVT cells per level and over the slice
# ============================================================================

source scripts/targets/database.tcl

# Limits in tenths of a percent, so that a share is compared exactly: the
# requirements' 32% over the slice, and the limits of release 1.1 on each
# level
set slice_limit 320
set level_limit {llc_bank 200 llc_slice 148}

# Fill, decap and tap cells are left out: they carry no logic, and the flow
# places them in one flavour, so counting them would only dilute the share.
# Macros, the banks among them, are not standard cells.
proc physical_only {master} {
  foreach pattern {TAPCELL_* FILLER* DECAP*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Standard cells of one DEF by flavour, from the suffix of the master
proc count_cells {def} {
  array set count {LVT 0 RVT 0 SLVT 0}
  set listed ""
  set read   0
  set channel [open $def]
  while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS\s+(\d+)\s*;} $line -> listed]} break
  }
  while {[gets $channel line] >= 0} {
    if {[string match "END COMPONENTS*" $line]} break
    if {![regexp {^\s*-\s} $line]} continue
    if {![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      close $channel
      verdict slvt 0 "[file tail $def]: component line not read: $line"
    }
    incr read
    if {![string match *_ASAP7_75t_* $master] || [physical_only $master]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
      close $channel
      verdict slvt 0 "[file tail $def]: $master has no flavour L, R or SL"
    }
    incr count([dict get {L LVT R RVT SL SLVT} $flavour])
  }
  close $channel
  if {$listed eq "" || $read != $listed} {
    verdict slvt 0 "[file tail $def]: $read components read of [expr {$listed eq "" ? "no COMPONENTS section" : $listed}]"
  }
  list $count(LVT) $count(RVT) $count(SLVT)
}

proc percent {part whole} {
  expr {100.0 * $part / max($whole, 1)}
}

# Each level's DEF is the one written with its newest database
set pass 1
foreach level {llc_bank llc_slice} {
  set database [newest_database $level]
  if {![llength $database]} {
    verdict slvt 0 "$level has no placed database yet"
  }
  lassign $database stage kind odb
  set def [file rootname $odb].def
  if {![file exists $def] || [file mtime $def] < [file mtime $odb]} {
    verdict slvt 0 "$level $stage.def is missing or older than its database"
  }
  lassign [count_cells $def] lvt($level) rvt($level) slvt($level)
  set cells($level) [expr {$lvt($level) + $rvt($level) + $slvt($level)}]
  set limit [dict get $level_limit $level]
  set allowed [expr {$limit * $cells($level) / 1000}]
  set ok($level) [expr {$cells($level) > 0 && 1000 * $slvt($level) <= $limit * $cells($level)}]
  puts [format "slvt: %-9s %-8s %-30s LVT %6d, RVT %6d, SLVT %6d of %6d cells, %7.3f%%, limit %.1f%% (%d cells), %s" \
    $level $stage "($kind)" $lvt($level) $rvt($level) $slvt($level) $cells($level) \
    [percent $slvt($level) $cells($level)] [expr {$limit / 10.0}] $allowed \
    [expr {$ok($level) ? "within" : "over"}]]
  set pass [expr {$pass && $ok($level)}]
}

# The slice holds the top and four banks
set cells(total) [expr {$cells(llc_slice) + 4 * $cells(llc_bank)}]
set slvt(total)  [expr {$slvt(llc_slice) + 4 * $slvt(llc_bank)}]
set ok(total) [expr {1000 * $slvt(total) <= $slice_limit * $cells(total)}]
puts [format "slvt: %-9s %-8s %-30s %6d of %6d cells, %6.2f%%, limit %.0f%%, %s" \
  slice "" "(top and four banks)" $slvt(total) $cells(total) \
  [percent $slvt(total) $cells(total)] [expr {$slice_limit / 10.0}] \
  [expr {$ok(total) ? "within" : "over"}]]

verdict slvt [expr {$pass && $ok(total)}] \
  [format "%.1f%% over the slice (limit %.0f%%), bank %.3f%% (limit %.1f%%), top %.3f%% (limit %.1f%%)" \
    [percent $slvt(total) $cells(total)] [expr {$slice_limit / 10.0}] \
    [percent $slvt(llc_bank) $cells(llc_bank)] [expr {[dict get $level_limit llc_bank] / 10.0}] \
    [percent $slvt(llc_slice) $cells(llc_slice)] [expr {[dict get $level_limit llc_slice] / 10.0}]]
