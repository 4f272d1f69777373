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

# Stages in flow order, from the placed database, which must exist, each
# with the key of its make stage. A stage's key is rewritten whenever the
# stage's inputs change, so a database older than its key is left from an
# earlier run and is skipped. A stage can rerun with the same result, which
# leaves the later databases current but older, so times are not compared
# between stages.
set layout_stages {
  3_place place placed
  4_cts   cts   {placed, clock tree built}
  5_route route routed
  6_final final routed
}

proc current {odb key} {
  expr {[file exists $odb] && (![file exists $key] || [file mtime $odb] >= [file mtime $key])}
}

# Stage, kind and path of the newest database; empty before placement
proc newest_database {level} {
  global layout_stages build_dir
  set found {}
  foreach {stage key kind} $layout_stages {
    set odb [results_dir $level]/$stage.odb
    if {![current $odb $build_dir/$level/keys/$key.key]} {
      if {$stage eq "3_place"} break
      continue
    }
    set found [list $stage $kind $odb]
  }

  # A level's sign-off layout is the final database of its threshold swaps
  set eco [file dirname [results_dir $level]]/eco/6_final.odb
  if {[lindex $found 0] eq "6_final" && [current $eco $build_dir/$level/keys/eco.key]} {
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
