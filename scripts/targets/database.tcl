# ============================================================================
# database.tcl
# Newest layout database of each level
# ============================================================================

# Every build file is looked up under TARGETS_BUILD, so that a check can be
# pointed at a copy with a bad input.
set build_dir [expr {[info exists ::env(TARGETS_BUILD)] ? $::env(TARGETS_BUILD) : "build"}]

proc results_dir {level} {
  global build_dir
  return $build_dir/$level/results/asap7/$level/base
}

# Stages in flow order, from the placed database, which must exist. A stage
# counts only while each database is no older than the one before it, so a
# database left by an earlier run is skipped.
set layout_stages {
  3_place placed
  4_cts   {placed, clock tree built}
  5_route routed
  6_final routed
}

# Stage, kind and path of the newest database; empty before placement
proc newest_database {level} {
  global layout_stages
  set found    {}
  set previous 0
  foreach {stage kind} $layout_stages {
    set odb [results_dir $level]/$stage.odb
    if {![file exists $odb]} {
      if {$stage eq "3_place"} break
      continue
    }
    if {[file mtime $odb] < $previous} break
    set found    [list $stage $kind $odb]
    set previous [file mtime $odb]
  }

  # The top's sign-off layout is the final database of its threshold swaps
  set eco [file dirname [results_dir $level]]/eco/6_final.odb
  if {[lindex $found 0] eq "6_final" && [file exists $eco] && [file mtime $eco] >= $previous} {
    set found [list 6_final "routed, threshold swaps" $eco]
  }
  return $found
}

proc is_routed {stage} {
  expr {$stage in {5_route 6_final}}
}

# One verdict line: NAME: TEXT: PASS or FAIL, and the exit status
proc verdict {name pass text} {
  puts "$name: $text: [expr {$pass ? "PASS" : "FAIL"}]"
  exit [expr {$pass ? 0 : 1}]
}
