# ============================================================================
# buffers.tcl
# Standard cells per level by cause, with their cell area
# ============================================================================

source scripts/targets/database.tcl

# Limits of release 1.1 on each level: hold buffers, and the cell area in
# um2 of every standard cell without taps, fill and decap
set limits {
  llc_bank  {hold 1100 area 1750.0}
  llc_slice {hold 4000 area 11000.0}
}

# Cause of a cell by the instance name that the layout flow gives it, the
# first match counting. The rest is the synthesized logic and registers,
# the scan enable tree, the bank output buffers and the gates that repair
# remapped, which keep their synthesized role.
set classes {
  hold   {hold*}
  repair {rebuffer* split* wire* load_slew* max_cap* max_length*}
  clock  {clkbuf* clkload* cts* macro_clock*}
  port   {input* output* port_buffer*}
  rest   {*}
}

# Fill, decap and tap cells carry no logic and are left out, as the SLVT
# share leaves them out. Macros, the banks among them, are not standard
# cells.
proc physical_only {master} {
  foreach pattern {TAPCELL_* FILLER* DECAP*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Cell area of every master of the kit's standard cell LEFs
proc read_sizes {} {
  set lefs $::env(FLOW_HOME)/platforms/asap7/lef
  set sizes [dict create]
  foreach tag {L R SL} {
    set lef $lefs/asap7sc7p5t_28_${tag}_1x_220121a.lef
    if {![file exists $lef]} {
      verdict buffers 0 "cell LEF $lef is missing"
    }
    set channel [open $lef]
    set macro ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
        set macro $name
      } elseif {$macro ne "" && [regexp {^\s+SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} {
        dict set sizes $macro [expr {$width * $height}]
        set macro ""
      } elseif {$macro ne "" && [regexp "^END $macro\\s*\$" $line]} {
        close $channel
        verdict buffers 0 "$macro in [file tail $lef] has no SIZE"
      }
    }
    close $channel
  }
  if {![dict size $sizes]} {
    verdict buffers 0 "no cell size read from the kit's LEFs"
  }
  return $sizes
}

# Count and area of each class in one DEF, and the cells left out
proc count_classes {def sizes} {
  global classes
  foreach {class patterns} $classes {
    set count($class) 0
    set area($class)  0.0
  }
  set physical 0
  set macros   0
  set listed   ""
  set read     0
  set channel [open $def]
  while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS\s+(\d+)\s*;} $line -> listed]} break
  }
  while {[gets $channel line] >= 0} {
    if {[string match "END COMPONENTS*" $line]} break
    if {![regexp {^\s*-\s} $line]} continue
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      close $channel
      verdict buffers 0 "[file tail $def]: component line not read: $line"
    }
    incr read
    if {[physical_only $master]} {
      incr physical
      continue
    }
    if {![dict exists $sizes $master]} {
      if {[string match *_ASAP7_75t_* $master]} {
        close $channel
        verdict buffers 0 "[file tail $def]: $master of $name is in no cell LEF of the kit"
      }
      incr macros
      continue
    }
    foreach {class patterns} $classes {
      set found 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set found 1
          break
        }
      }
      if {$found} break
    }
    incr count($class)
    set area($class) [expr {$area($class) + [dict get $sizes $master]}]
  }
  close $channel
  if {$listed eq "" || $read != $listed} {
    verdict buffers 0 "[file tail $def]: $read components read of [expr {$listed eq "" ? "no COMPONENTS section" : $listed}]"
  }
  list [array get count] [array get area] $physical $macros
}

set sizes [read_sizes]

# Each level's DEF is the one written with its newest database. Hold and
# repair buffers are final only once the level is routed.
set pass 1
set summary {}
foreach level {llc_bank llc_slice} {
  set database [newest_database $level]
  if {![llength $database]} {
    verdict buffers 0 "$level has no placed database yet"
  }
  lassign $database stage kind odb
  set def [file rootname $odb].def
  if {![file exists $def] || [file mtime $def] < [file mtime $odb]} {
    verdict buffers 0 "$level $stage.def is missing or older than its database"
  }
  lassign [count_classes $def $sizes] counts areas physical macros
  array set count $counts
  array set area  $areas

  set cells 0
  set total 0.0
  foreach {class patterns} $classes {
    puts [format "buffers: %-9s %-8s %-30s %-6s %6d cells %9.1f um2" \
      $level $stage "($kind)" $class $count($class) $area($class)]
    incr cells $count($class)
    set total [expr {$total + $area($class)}]
  }
  set hold_limit [dict get $limits $level hold]
  set area_limit [dict get $limits $level area]
  set hold_ok [expr {$count(hold) <= $hold_limit}]
  set area_ok [expr {$total <= $area_limit}]
  puts [format "buffers: %-9s %-8s %-30s %-6s %6d cells %9.1f um2 (%d taps, fill and decap, %d macros left out)" \
    $level $stage "($kind)" total $cells $total $physical $macros]
  puts [format "buffers: %-9s hold %d, limit %d, %s; cell area %.1f um2, limit %.0f um2, %s" \
    $level $count(hold) $hold_limit [expr {$hold_ok ? "within" : "over"}] \
    $total $area_limit [expr {$area_ok ? "within" : "over"}]]
  if {![is_routed $stage]} {
    puts "buffers: $level is not routed yet, so its hold and repair buffers are not final"
  }
  set pass [expr {$pass && $hold_ok && $area_ok && [is_routed $stage] && $cells > 0}]
  lappend summary [format "%s hold %d (limit %d), %.1f um2 (limit %.0f)%s" \
    [dict get {llc_bank bank llc_slice top} $level] $count(hold) $hold_limit $total $area_limit \
    [expr {[is_routed $stage] ? "" : ", not routed"}]]
}

verdict buffers $pass [join $summary {; }]
