# ============================================================================
# slvt.tcl
# Share of SLVT cells per level and over the slice
# ============================================================================

source scripts/targets/database.tcl

set limit 32.0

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

proc count_cells {def} {
  set cells 0
  set slvt  0
  set channel [open $def]
  while {[gets $channel line] >= 0} {
    if {[string match "COMPONENTS *" $line]} break
  }
  while {[gets $channel line] >= 0} {
    if {[string match "END COMPONENTS*" $line]} break
    if {![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} continue
    if {![string match *_ASAP7_75t_* $master] || [physical_only $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  close $channel
  list $cells $slvt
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
  lassign [count_cells $def] cells($level) slvt($level)
  set share [expr {100.0 * $slvt($level) / max($cells($level), 1)}]
  puts [format "slvt: %-9s %-8s %-30s %6d of %6d cells, %5.1f%%" \
    $level $stage "($kind)" $slvt($level) $cells($level) $share]
  set pass [expr {$pass && $cells($level) > 0 && $share <= $limit}]
}

# The slice holds the top and four banks
set cells(total) [expr {$cells(llc_slice) + 4 * $cells(llc_bank)}]
set slvt(total)  [expr {$slvt(llc_slice) + 4 * $slvt(llc_bank)}]
set share [expr {100.0 * $slvt(total) / $cells(total)}]
puts [format "slvt: %-9s %-8s %-30s %6d of %6d cells, %5.1f%%" \
  slice "" "(top and four banks)" $slvt(total) $cells(total) $share]

verdict slvt [expr {$pass && $share <= $limit}] \
  [format "%.1f%% over the slice, %.1f%% bank, %.1f%% top, limit %.0f%% per level and in total" \
    $share [expr {100.0 * $slvt(llc_bank) / $cells(llc_bank)}] \
    [expr {100.0 * $slvt(llc_slice) / $cells(llc_slice)}] $limit]
