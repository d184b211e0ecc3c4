# Product-rule compliance of a routed level. Settings: LEF_FILES, DEF_FILE, LEVEL,
# CLOCK_PORT, CLOCK_LAYERS, STUB_MAX_UM (longest clock wire piece allowed below those
# layers, for pin access), PARTITIONS (masters of hardened blocks, whose clock pins
# are no leaves), RESERVE_LAYER (empty where the rule does not apply), REPORT_FILE.

set rules {}
proc rule {name checked violations text} {
  global rules
  lappend rules [list $name $checked $violations $text]
}
proc note {text} { puts "INFO: $text" }

if {![file readable $::env(DEF_FILE)]} {
  puts "FAIL: no database $::env(DEF_FILE)"
  exit 1
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# wire pieces of a net, vias left out: layer, then the box
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc pieces {net} {
  global shape_iterator shape
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set found {}
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {![$shape isVia]} {
      lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $found
}

# signal routing present at all
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
note "[llength [$block getNets]] nets, $routed with routing"

# ---------------------------------------------------------------- clock nets

# The clock network is traced from the port through buffers, inverters, delay cells and
# clock gates. A net is a leaf when it drives only registers and SRAMs.
proc follows {master} {
  regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]
}
set port [$block findBTerm $::env(CLOCK_PORT)]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  rule clock_layers 0 1 "no net on the port $::env(CLOCK_PORT)"
  set trunks {}
} else {
  set trunks {}
  set leaves 0
  set queue [list [$port getNet]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set trunk 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] in $::env(PARTITIONS)} {
        set trunk 1
      } elseif {[follows $master]} {
        set trunk 1
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
    if {$trunk} {
      lappend trunks $net
    } else {
      incr leaves
    }
  }
  note "clock network of $::env(CLOCK_PORT): [llength $trunks] non-leaf nets, $leaves leaf nets"
}

# Rule (a), layers and rule: every non-leaf clock net carries a non-default rule with at
# least twice the layer's spacing on each clock layer, and runs on the clock layers but
# for short pin access pieces
set stub_max [expr {round($::env(STUB_MAX_UM) * $dbu)}]
set layer_faults 0
set rule_faults 0
set unrouted 0
set lengths {}
set long_stub ""
foreach net $trunks {
  set ndr [$net getNonDefaultRule]
  if {$ndr eq "NULL"} {
    incr rule_faults
    if {$rule_faults <= 5} { puts "  [$net getName]: no non-default rule" }
  } else {
    foreach name $::env(CLOCK_LAYERS) {
      set layer [$tech findLayer $name]
      set layer_rule [$ndr getLayerRule $layer]
      set spacing [expr {$layer_rule eq "NULL" ? 0 : [$layer_rule getSpacing]}]
      if {$spacing < 2 * [$layer getSpacing]} {
        incr rule_faults
        if {$rule_faults <= 5} {
          puts "  [$net getName]: rule [$ndr getName] spaces $name at [um $spacing] um, under twice [um [$layer getSpacing]] um"
        }
        break
      }
    }
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    continue
  }
  set fault 0
  foreach piece [pieces $net] {
    lassign $piece name x1 y1 x2 y2
    set length [expr {max($x2 - $x1, $y2 - $y1)}]
    dict incr lengths $name $length
    if {$name ni $::env(CLOCK_LAYERS) && $length > $stub_max} {
      set fault 1
      if {$long_stub eq "" || $length > [lindex $long_stub 0]} {
        set long_stub [list $length $name [$net getName]]
      }
    }
  }
  incr layer_faults $fault
}
set text "[llength $trunks] non-leaf clock nets"
dict for {name length} $lengths {
  append text [format ", %s %.1f um" $name [um $length]]
}
if {$long_stub ne ""} {
  append text [format "; longest piece off %s %.2f um on %s (%s)" $::env(CLOCK_LAYERS) \
    [um [lindex $long_stub 0]] [lindex $long_stub 1] [lindex $long_stub 2]]
}
if {$unrouted} {
  append text "; $unrouted unrouted, which cannot be judged"
}
rule clock_layers [llength $trunks] [expr {$layer_faults + $unrouted + ![llength $trunks]}] \
  "on $::env(CLOCK_LAYERS), pieces below at most $::env(STUB_MAX_UM) um: $text"
rule clock_rule [llength $trunks] [expr {$rule_faults + ![llength $trunks]}] \
  "non-default rule with at least twice the spacing on $::env(CLOCK_LAYERS)"

# Rule (a), spacing as drawn: no wire of another net, signal or supply, lies closer to a
# non-leaf clock wire on a clock layer than twice the layer's spacing. Via metal and pins
# are left out.
set bin [expr {2 * $dbu}]
set clock_boxes {}
foreach net $trunks {
  foreach piece [pieces $net] {
    lassign $piece name x1 y1 x2 y2
    if {$name ni $::env(CLOCK_LAYERS)} {
      continue
    }
    set reach [expr {2 * [[$tech findLayer $name] getSpacing]}]
    set box [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}] [$net getName]]
    for {set x [expr {[lindex $box 0] / $bin}]} {$x <= [lindex $box 2] / $bin} {incr x} {
      for {set y [expr {[lindex $box 1] / $bin}]} {$y <= [lindex $box 3] / $bin} {incr y} {
        dict lappend clock_boxes "$name,$x,$y" $box
      }
    }
  }
}
set near {}
proc near_clock {name x1 y1 x2 y2 owner} {
  global clock_boxes bin near
  for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
    for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
      if {![dict exists $clock_boxes "$name,$x,$y"]} {
        continue
      }
      foreach box [dict get $clock_boxes "$name,$x,$y"] {
        lassign $box bx1 by1 bx2 by2 clock
        if {$clock ne $owner && $x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
          dict set near "$clock,$owner" 1
        }
      }
    }
  }
}
if {[dict size $clock_boxes]} {
  foreach net [$block getNets] {
    foreach piece [pieces $net] {
      if {[lindex $piece 0] in $::env(CLOCK_LAYERS)} {
        near_clock {*}$piece [$net getName]
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in $::env(CLOCK_LAYERS)} {
          near_clock [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]
        }
      }
    }
  }
  set pairs [dict keys $near]
  set clocks_near [lsort -unique [lmap pair $pairs { lindex [split $pair ,] 0 }]]
  rule clock_spacing [llength $trunks] [llength $clocks_near] \
    "no other wire within twice the spacing on $::env(CLOCK_LAYERS): [llength $pairs] pairs of a clock net and a neighbour, on [llength $clocks_near] clock nets"
  foreach pair [lrange $pairs 0 4] {
    puts "  [join [split $pair ,] { beside }]"
  }
} else {
  rule clock_spacing [llength $trunks] 1 "no clock wire on $::env(CLOCK_LAYERS) to judge"
}

# ---------------------------------------------------------------- padding

# Rule (b): scan flops, clock gates and cells with five or more signal pins keep one
# site free on each side in their row. Fill and decap cells are no neighbours, since
# they only take up what is left.
set site_width ""
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  break
}
proc padded {master} {
  if {[string match SDF* [$master getName]] || [string match ICG* [$master getName]]} {
    return 1
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      incr signals
    }
  }
  expr {$signals >= 5}
}
set padded_masters {}
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {![dict exists $padded_masters [$master getName]]} {
    dict set padded_masters [$master getName] [padded $master]
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict get $padded_masters [$master getName]] [$inst getName]]
}
set checked 0
set crowded 0
if {$site_width eq ""} {
  rule padding 0 1 "no rows to judge"
} else {
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $cells $index] x1 x2 pad name
      if {!$pad} {
        continue
      }
      incr checked
      set left [expr {$index > 0 ? $x1 - [lindex $cells [expr {$index - 1}] 1] : $site_width}]
      set right [expr {$index < $count - 1 ? [lindex $cells [expr {$index + 1}] 0] - $x2 : $site_width}]
      if {$left < $site_width || $right < $site_width} {
        incr crowded
        if {$crowded <= 5} {
          puts [format "  %s: %.3f um free on the left, %.3f um on the right" $name [um $left] [um $right]]
        }
      }
    }
  }
  rule padding $checked $crowded [format "one site (%.3f um) free on each side in the row" [um $site_width]]
}

# ---------------------------------------------------------------- reserved tracks

# Rule (c): one track in four of the layer, at the same place in every group of four,
# holds no wire of the level. A routing blockage on it is counted too.
if {$::env(RESERVE_LAYER) ne ""} {
  set layer [$tech findLayer $::env(RESERVE_LAYER)]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set half [expr {[$layer getWidth] / 2}]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set first [lindex $tracks 0]
  set die [$block getDieArea]

  # blockages by phase, to find the reserved one
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} {
      continue
    }
    set low [expr {$vertical ? [$box xMin] : [$box yMin]}]
    set high [expr {$vertical ? [$box xMax] : [$box yMax]}]
    set length [expr {$vertical ? [$box dy] : [$box dx]}]
    set full [expr {$vertical ? [$die dy] : [$die dx]}]
    set index [expr {(($low + $high) / 2 - $first + $pitch / 2) / $pitch}]
    if {$length >= $full && $low <= [lindex $tracks $index] - $half && $high >= [lindex $tracks $index] + $half} {
      dict set blocked $index 1
    }
  }

  # tracks taken by a shape of any net, signal or supply
  set taken {}
  proc take {low high} {
    global taken first pitch half tracks
    set from [expr {max(0, int(ceil(double($low - $half - $first) / $pitch)))}]
    set to [expr {min([llength $tracks] - 1, int(floor(double($high + $half - $first) / $pitch)))}]
    for {set index $from} {$index <= $to} {incr index} {
      set track [lindex $tracks $index]
      if {$low < $track + $half && $high > $track - $half} {
        dict set taken $index 1
      }
    }
  }
  set signal_shapes 0
  foreach net [$block getNets] {
    foreach piece [pieces $net] {
      lassign $piece name x1 y1 x2 y2
      if {$name ne $::env(RESERVE_LAYER)} {
        continue
      }
      incr signal_shapes
      if {$vertical} { take $x1 $x2 } else { take $y1 $y2 }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$vertical} { take [$box xMin] [$box xMax] } else { take [$box yMin] [$box yMax] }
      }
    }
  }
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          if {$vertical} { take [$box xMin] [$box xMax] } else { take [$box yMin] [$box yMax] }
        }
      }
    }
  }

  # The reserved phase is the blocked one; with no blockage, the freest one
  set best ""
  set phases {}
  for {set phase 0} {$phase < 4} {incr phase} {
    set blocks 0
    set busy 0
    set count 0
    for {set index $phase} {$index < [llength $tracks]} {incr index 4} {
      incr count
      incr blocks [dict exists $blocked $index]
      incr busy [dict exists $taken $index]
    }
    lappend phases "track $phase: $busy taken, $blocks blocked"
    if {$best eq "" || $blocks > [lindex $best 1] || ($blocks == [lindex $best 1] && $busy < [lindex $best 2])} {
      set best [list $phase $blocks $busy $count]
    }
  }
  lassign $best phase blocks busy count
  note "$::env(RESERVE_LAYER) tracks by place in their group of four: [join $phases {, }]"
  set text [format "track %d of every four on %s (%d of %d tracks), %d with a blockage over the die, %d hold a wire or pin" \
    $phase $::env(RESERVE_LAYER) $count [llength $tracks] $blocks $busy]
  set faults $busy
  if {!$signal_shapes} {
    append text "; no signal wire on $::env(RESERVE_LAYER), so the signal routing cannot be judged"
    incr faults
  }
  rule reserved_tracks $count $faults $text
} else {
  note "reserved tracks: not a rule of this level"
}

if {!$routed} {
  rule routing 0 1 "the database holds no signal routing"
}

# ---------------------------------------------------------------- report

set report [open $::env(REPORT_FILE) w]
puts $report "Product rules of $::env(LEVEL), from [file normalize $::env(DEF_FILE)]"
puts $report [format "%-16s %9s %11s  %s" rule checked violations what]
set failed 0
foreach entry $rules {
  lassign $entry name checked violations text
  set verdict [expr {$violations ? "FAIL" : "PASS"}]
  if {$violations} {
    incr failed
  }
  puts "$verdict: $name, $checked checked, $violations violations: $text"
  puts $report [format "%-16s %9d %11d  %s" $name $checked $violations $text]
}
puts $report "Not checked: via metal and pins in the clock spacing, end-of-line and corner spacing."
close $report
if {$failed} {
  puts "product_rules $::env(LEVEL): FAIL ($failed rules)"
  exit 1
}
puts "product_rules $::env(LEVEL): PASS"
exit 0
