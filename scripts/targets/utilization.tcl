# Utilization, outline and plain channels of a routed level. Settings: LEF_FILES,
# DEF_FILE, LEVEL, and for a judged level UTILIZATION_PCT (the design point),
# UTILIZATION_TOLERANCE_PCT, ASPECT_MAX and PLAIN_CHANNEL_MAX_UM (without them the
# figures are only reported). PARTITIONS names
# the masters of hardened blocks, whose area a top's own figure leaves out.

set failures 0
proc pass {text} { puts "PASS: $text" }
proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}
proc note {text} { puts "INFO: $text" }
proc finish {} {
  global failures
  if {$failures} {
    puts "utilization $::env(LEVEL): FAIL ($failures)"
    exit 1
  }
  puts "utilization $::env(LEVEL): PASS"
  exit 0
}

set judged [info exists ::env(UTILIZATION_PCT)]
if {![file readable $::env(DEF_FILE)]} {
  fail "no database $::env(DEF_FILE)"
  finish
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# outline
# Both levels have their core on the die. A DEF gives only rows, and the slice has none
# under its pin band, so the die is taken.
set core [$block getDieArea]
set width [um [$core dx]]
set height [um [$core dy]]
if {$width <= 0 || $height <= 0} {
  fail "the core of $::env(DEF_FILE) has no area"
  finish
}
set aspect [expr {max($width, $height) / min($width, $height)}]
set text [format "outline %.3f x %.3f um, %.3f:1" $width $height $aspect]
if {!$judged} {
  note $text
} elseif {$aspect <= $::env(ASPECT_MAX)} {
  pass "$text (at most $::env(ASPECT_MAX))"
} else {
  fail "$text (at most $::env(ASPECT_MAX))"
}

# cells, taps and macros over the core; fill and decap left out
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set partition_area 0.0
set cells 0
set taps 0
set macros {}
set placed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    if {[info exists ::env(PARTITIONS)] && $name in $::env(PARTITIONS)} {
      set partition_area [expr {$partition_area + $area}]
    }
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    incr taps
    lappend placed [$inst getBBox]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    lappend placed [$inst getBBox]
  }
}
if {!$cells} {
  fail "no placed cells in $::env(DEF_FILE)"
  finish
}
set core_area [expr {$width * $height}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
note [format "%d cells %.0f um2, %d taps %.0f um2, %d macros %.0f um2, core %.0f um2" \
  $cells $cell_area $taps $tap_area [llength $macros] $macro_area $core_area]
set text [format "utilization %.2f%%" $utilization]
if {!$judged} {
  note $text
} else {
  set low [expr {$::env(UTILIZATION_PCT) - $::env(UTILIZATION_TOLERANCE_PCT)}]
  set high [expr {$::env(UTILIZATION_PCT) + $::env(UTILIZATION_TOLERANCE_PCT)}]
  set window [format "design point %s%%, %.1f%% to %.1f%%" $::env(UTILIZATION_PCT) $low $high]
  if {$utilization >= $low && $utilization <= $high} {
    pass "$text ($window)"
  } else {
    fail "$text ($window)"
  }
}
if {$partition_area > 0} {
  note [format "utilization of the level's own area, without its partitions, %.2f%% (%.0f um2)" \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area - $partition_area) / ($core_area - $partition_area)}] \
    [expr {$core_area - $partition_area}]]
}

# Channels between facing macro edges. A channel that holds no cell other than fill is
# plain. Only the nearest macro across each edge counts, over the length they share.
proc holds_cells {x1 y1 x2 y2} {
  global placed
  foreach box $placed {
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      return 1
    }
  }
  return 0
}
set plain {}
set logic {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach direction {x y} {
    set nearest ""
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set facing [$other getBBox]
      if {$direction eq "x"} {
        set gap [expr {[$facing xMin] - [$box xMax]}]
        set low [expr {max([$box yMin], [$facing yMin])}]
        set high [expr {min([$box yMax], [$facing yMax])}]
      } else {
        set gap [expr {[$facing yMin] - [$box yMax]}]
        set low [expr {max([$box xMin], [$facing xMin])}]
        set high [expr {min([$box xMax], [$facing xMax])}]
      }
      if {$gap < 0 || $high <= $low} {
        continue
      }
      if {$nearest eq "" || $gap < [lindex $nearest 0]} {
        set nearest [list $gap $low $high $other]
      }
    }
    if {$nearest eq "" || [lindex $nearest 0] == 0} {
      continue
    }
    lassign $nearest gap low high other
    if {$direction eq "x"} {
      set cells_inside [holds_cells [$box xMax] $low [expr {[$box xMax] + $gap}] $high]
    } else {
      set cells_inside [holds_cells $low [$box yMax] $high [expr {[$box yMax] + $gap}]]
    }
    set entry [list [um $gap] [$inst getName] [$other getName] $direction]
    if {$cells_inside} {
      lappend logic $entry
    } else {
      lappend plain $entry
    }
  }
}
set plain [lsort -real -decreasing -index 0 $plain]
set logic [lsort -real -increasing -index 0 $logic]
if {[llength $logic]} {
  lassign [lindex $logic 0] gap first second
  note [format "%d channels with cells, the narrowest %.3f um (%s to %s)" [llength $logic] $gap $first $second]
}
if {![llength $plain]} {
  note "no plain channel between macros"
} else {
  lassign [lindex $plain 0] gap first second direction
  set text [format "%d plain channels, the widest %.3f um (%s to %s, along %s)" \
    [llength $plain] $gap $first $second $direction]
  if {!$judged} {
    note $text
  } elseif {$gap <= $::env(PLAIN_CHANNEL_MAX_UM)} {
    pass "$text (at most $::env(PLAIN_CHANNEL_MAX_UM) um)"
  } else {
    fail "$text (at most $::env(PLAIN_CHANNEL_MAX_UM) um)"
    foreach entry [lrange $plain 0 4] {
      lassign $entry gap first second
      if {$gap > $::env(PLAIN_CHANNEL_MAX_UM)} {
        puts [format "  %.3f um between %s and %s" $gap $first $second]
      }
    }
  }
}

puts [format "figure %s utilization_pct %.2f core_width_um %.3f core_height_um %.3f aspect %.3f" \
  $::env(LEVEL) $utilization $width $height $aspect]
finish
