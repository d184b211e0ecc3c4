# Product-rule compliance of one routed level, with the kit comparison of the rules
# that the build applies. targets.mk gives the settings.

set rules {}
set worst_count [expr {[info exists ::env(WORST)] ? $::env(WORST) : 10}]

# A rule's result: objects checked, violations, what was checked, and detail lines,
# worst first
proc rule {name checked violations text {details {}}} {
  global rules
  lappend rules [list $name $checked $violations $text $details]
}
proc note {text} { puts "INFO: $text" }
proc contents {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# The worst entries of a list of {value line} pairs, by default the smallest values
proc worst {entries {order -increasing}} {
  global worst_count
  lmap entry [lrange [lsort -real $order -index 0 $entries] 0 [expr {$worst_count - 1}]] {
    lindex $entry 1
  }
}

# A rule whose check stops on an error is a violation, never a pass
proc judge {name body} {
  if {[catch {uplevel 1 $body} message]} {
    rule $name 0 1 "the check could not run: [lindex [split $message \n] 0]"
  }
}

proc write_report {} {
  global rules
  set report [open $::env(REPORT_FILE) w]
  puts $report "Product rules of $::env(LEVEL), from $::env(DEF_FILE)"
  set reserve [expr {$::env(RESERVE_LAYER) eq "" ? "none" : $::env(RESERVE_LAYER)}]
  puts $report "Clock ports $::env(CLOCK_PORTS), clock layers $::env(CLOCK_LAYERS), pin access pieces up to\
 $::env(STUB_MAX_UM) um, reserved layer $reserve."
  puts $report ""
  puts $report [format "%-12s %-16s %9s %10s  %s" level rule checked violations what]
  set failed 0
  foreach entry $rules {
    lassign $entry name checked violations text details
    set verdict [expr {$violations ? "FAIL" : "PASS"}]
    if {$violations} {
      incr failed
    }
    puts "$verdict: $name, $checked checked, $violations violations: $text"
    puts $report [format "%-12s %-16s %9d %10d  %s" $::env(LEVEL) $name $checked $violations $text]
    foreach line $details {
      puts "  $line"
      puts $report "      $line"
    }
  }
  puts $report ""
  puts $report "Not checked: via metal and pins in the clock spacing, end-of-line and corner spacing,"
  puts $report "macro obstructions as neighbours."
  if {$failed} {
    puts $report "$::env(LEVEL): FAIL, $failed of [llength $rules] rules"
  } else {
    puts $report "$::env(LEVEL): PASS, [llength $rules] rules"
  }
  close $report
  return $failed
}

proc finish {} {
  set failed [write_report]
  if {$failed} {
    puts "product_rules $::env(LEVEL): FAIL ($failed rules)"
    exit 1
  }
  puts "product_rules $::env(LEVEL): PASS"
  exit 0
}

# ---------------------------------------------------------------- database

foreach name {FLOW_RULES KIT_CONFIG KIT_TRACKS LEVEL_CONFIG} {
  if {![file readable $::env($name)]} {
    rule kit_files 0 1 "no file $::env($name) for $name"
  }
}
if {![file readable $::env(DEF_FILE)]} {
  rule database 0 1 "no database $::env(DEF_FILE)"
  finish
}

# A warning while reading means that part of the database was left out, and fails too
utl::teeStringBegin
set read_failed [catch {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
} message]
set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} [utl::teeStringEnd]]
if {$read_failed} {
  rule database 0 1 "the database could not be read: [lindex [split $message \n] 0]" $warnings
  finish
}
if {[llength $warnings]} {
  rule database 0 [llength $warnings] "warnings while reading the database" [lrange $warnings 0 [expr {$worst_count - 1}]]
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}
proc at {x y} {
  format "(%.3f, %.3f)" [um $x] [um $y]
}
set die [$block getDieArea]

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

# sections that every check leans on
set routed 0
set supply_boxes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      incr supply_boxes [llength [$swire getWires]]
    }
  } elseif {[$net getWire] ne "NULL"} {
    incr routed
  }
}
note "[llength [$block getNets]] nets, $routed with routing, $supply_boxes supply shapes"
if {!$routed} {
  rule database 0 1 "the database holds no signal routing"
}
if {!$supply_boxes} {
  rule database 0 1 "the database holds no supply wires"
}
if {![llength [$block getRows]]} {
  rule database 0 1 "the database holds no rows"
}

# ---------------------------------------------------------------- clock network

# The clock networks are traced from their ports through buffers, inverters, delay cells
# and clock gates. A net is a leaf when it drives only registers and SRAMs.
proc follows {master} {
  regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]
}
set trunks {}
judge clock_network {
  set queue {}
  foreach name $::env(CLOCK_PORTS) {
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "no net on the port $name"
    }
    lappend queue [$port getNet]
  }
  set leaves 0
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
  note "clock networks of $::env(CLOCK_PORTS): [llength $trunks] non-leaf nets, $leaves leaf nets"
  if {![llength $trunks]} {
    error "no non-leaf clock net below $::env(CLOCK_PORTS)"
  }
}

# nets that carry the rule but were not traced, for the record
set traced [lmap net $trunks { $net getName }]
set traced_names {}
foreach name $traced {
  dict set traced_names $name 1
}
set untraced 0
foreach net [$block getNets] {
  set ndr [$net getNonDefaultRule]
  if {$ndr ne "NULL" && [$ndr getName] eq "clock_double_space" && ![dict exists $traced_names [$net getName]]} {
    incr untraced
  }
}
note "$untraced nets carry clock_double_space outside the traced non-leaf nets"

# ---------------------------------------------------------------- clock layers

# A non-leaf clock net runs on the clock layers but for pin access pieces of at most
# STUB_MAX_UM on the layers below
judge clock_layers {
  if {![llength $trunks]} {
    error "no non-leaf clock nets to judge"
  }
  set stub_max [expr {round($::env(STUB_MAX_UM) * $dbu)}]
  set faults 0
  set unrouted 0
  set lengths {}
  set entries {}
  foreach net $trunks {
    if {[$net getWire] eq "NULL"} {
      incr unrouted
      lappend entries [list 1e9 "[$net getName]: not routed"]
      continue
    }
    set longest {}
    foreach piece [pieces $net] {
      lassign $piece name x1 y1 x2 y2
      set length [expr {max($x2 - $x1, $y2 - $y1)}]
      dict incr lengths $name $length
      if {$name ni $::env(CLOCK_LAYERS) && $length > $stub_max
          && ($longest eq "" || $length > [lindex $longest 0])} {
        set longest [list $length $name $x1 $y1]
      }
    }
    if {$longest ne ""} {
      incr faults
      lassign $longest length name x y
      lappend entries [list [um $length] [format "%s: %.2f um on %s at %s" [$net getName] [um $length] $name [at $x $y]]]
    }
  }
  set text "[llength $trunks] non-leaf clock nets on $::env(CLOCK_LAYERS), pieces on other layers at most $::env(STUB_MAX_UM) um"
  set spread {}
  foreach name [lsort [dict keys $lengths]] {
    lappend spread [format "%s %.1f" $name [um [dict get $lengths $name]]]
  }
  append text " (um by layer: [join $spread {, }])"
  if {$unrouted} {
    append text ", $unrouted unrouted, which cannot be judged"
  }
  rule clock_layers [llength $trunks] [expr {$faults + $unrouted}] $text [worst $entries -decreasing]
}

# ---------------------------------------------------------------- clock rule

# Every non-leaf clock net carries a non-default rule with at least twice the layer's
# spacing and at least its width on each clock layer
judge clock_rule {
  if {![llength $trunks]} {
    error "no non-leaf clock nets to judge"
  }
  set faults 0
  set entries {}
  set rules_seen {}
  foreach net $trunks {
    set ndr [$net getNonDefaultRule]
    if {$ndr eq "NULL"} {
      incr faults
      lappend entries [list 0 "[$net getName]: no non-default rule"]
      continue
    }
    dict incr rules_seen [$ndr getName]
    foreach name $::env(CLOCK_LAYERS) {
      set layer [$tech findLayer $name]
      set layer_rule [$ndr getLayerRule $layer]
      set spacing [expr {$layer_rule eq "NULL" ? 0 : [$layer_rule getSpacing]}]
      set width [expr {$layer_rule eq "NULL" ? 0 : [$layer_rule getWidth]}]
      if {$spacing < 2 * [$layer getSpacing] || $width < [$layer getWidth]} {
        incr faults
        lappend entries [list [expr {double($spacing) / [$layer getSpacing]}] [format \
          "%s: rule %s on %s, width %.3f and spacing %.3f um, against %.3f and twice %.3f um" \
          [$net getName] [$ndr getName] $name [um $width] [um $spacing] [um [$layer getWidth]] [um [$layer getSpacing]]]]
        break
      }
    }
  }
  set counts [lmap {name count} $rules_seen { string cat "$name on $count of them" }]
  rule clock_rule [llength $trunks] $faults \
    "non-default rule with at least the width and twice the spacing on $::env(CLOCK_LAYERS) (rules: [join $counts {, }]; $untraced other nets carry clock_double_space)" \
    [worst $entries]
}

# ---------------------------------------------------------------- clock spacing

# No wire of another net, signal or supply, lies closer to a non-leaf clock wire on a
# clock layer than twice the layer's spacing. Distances are edge to edge, corners
# measured straight.
judge clock_spacing {
  set bin [expr {2 * $dbu}]
  set clock_boxes {}
  set reach {}
  foreach name $::env(CLOCK_LAYERS) {
    dict set reach $name [expr {2 * [[$tech findLayer $name] getSpacing]}]
  }
  set clock_pieces 0
  foreach net $trunks {
    foreach piece [pieces $net] {
      lassign $piece name x1 y1 x2 y2
      if {$name ni $::env(CLOCK_LAYERS)} {
        continue
      }
      incr clock_pieces
      set margin [dict get $reach $name]
      set box [list $x1 $y1 $x2 $y2 [$net getName]]
      for {set x [expr {($x1 - $margin) / $bin}]} {$x <= ($x2 + $margin) / $bin} {incr x} {
        for {set y [expr {($y1 - $margin) / $bin}]} {$y <= ($y2 + $margin) / $bin} {incr y} {
          dict lappend clock_boxes "$name,$x,$y" $box
        }
      }
    }
  }
  if {!$clock_pieces} {
    error "no non-leaf clock wire on $::env(CLOCK_LAYERS)"
  }

  # closest approach of each pair of a clock net and a neighbour
  set near {}
  proc near_clock {name x1 y1 x2 y2 owner} {
    upvar clock_boxes clock_boxes bin bin near near reach reach traced_names traced_names
    set margin [dict get $reach $name]
    for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
      for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
        if {![dict exists $clock_boxes "$name,$x,$y"]} {
          continue
        }
        foreach box [dict get $clock_boxes "$name,$x,$y"] {
          lassign $box bx1 by1 bx2 by2 clock
          if {$clock eq $owner} {
            continue
          }
          set dx [expr {max(0, $bx1 - $x2, $x1 - $bx2)}]
          set dy [expr {max(0, $by1 - $y2, $y1 - $by2)}]
          if {$dx >= $margin || $dy >= $margin} {
            continue
          }
          set distance [expr {hypot($dx, $dy)}]
          if {$distance >= $margin} {
            continue
          }
          if {[dict exists $traced_names $owner] && [string compare $owner $clock] < 0} {
            set key "$owner,$clock"
          } else {
            set key "$clock,$owner"
          }

          # length over which the two run side by side
          set along_x [expr {min($x2, $bx2) - max($x1, $bx1)}]
          set along_y [expr {min($y2, $by2) - max($y1, $by1)}]
          if {$dx > 0} {
            set run [expr {max(0, $along_y)}]
          } elseif {$dy > 0} {
            set run [expr {max(0, $along_x)}]
          } else {
            set run [expr {max($along_x, $along_y)}]
          }
          if {![dict exists $near $key]} {
            dict set near $key [list $distance $name [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}] $run]
            continue
          }
          lassign [dict get $near $key] closest
          if {$distance < $closest || ($distance == $closest && $run > [lindex [dict get $near $key] 4])} {
            dict set near $key [list $distance $name [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}] $run]
          }
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach piece [pieces $net] {
      if {[lindex $piece 0] in $::env(CLOCK_LAYERS)} {
        near_clock {*}$piece [$net getName]
      }
    }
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

  set entries {}
  set clocks_near {}
  dict for {key found} $near {
    lassign [split $key ,] clock owner
    lassign $found distance name x y run
    dict set clocks_near $clock 1
    lappend entries [list $distance [format "%s beside %s: %.3f um on %s over %.2f um at %s, under %.3f um" \
      $clock $owner [um $distance] $name [um $run] [at $x $y] [um [dict get $reach $name]]] $run]
  }

  # closest first, and among equals the longest side by side
  set entries [lsort -real -decreasing -index 2 $entries]
  rule clock_spacing [llength $trunks] [dict size $near] \
    "no other wire within twice the spacing of a non-leaf clock wire on $::env(CLOCK_LAYERS), violations counted by pair of a clock net and a neighbour ($clock_pieces clock pieces, [dict size $clocks_near] clock nets with a close neighbour)" \
    [worst $entries]
}

# ---------------------------------------------------------------- padding

# Scan flops, clock gates and cells with five or more signal pins keep one site free on
# each side in their row. Fill and decap cells are no neighbours, since they only take
# up what is left.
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
judge padding {
  set row [lindex [$block getRows] 0]
  if {$row eq ""} {
    error "no rows"
  }
  set site_width [[$row getSite] getWidth]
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
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict get $padded_masters [$master getName]] [$inst getName] [$master getName]]
  }
  set checked 0
  set entries {}
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $cells $index] x1 x2 pad name master
      if {!$pad} {
        continue
      }
      incr checked
      set left [expr {$index > 0 ? $x1 - [lindex $cells [expr {$index - 1}] 1] : $site_width}]
      set right [expr {$index < $count - 1 ? [lindex $cells [expr {$index + 1}] 0] - $x2 : $site_width}]
      if {$left < $site_width || $right < $site_width} {
        lappend entries [list [expr {min($left, $right)}] [format "%s (%s) at %s: %.3f um free on the left, %.3f um on the right" \
          $name $master [at $x1 $y] [um $left] [um $right]]]
      }
    }
  }
  if {!$checked} {
    error "no scan flop, clock gate or cell with five signal pins in the rows"
  }
  rule padding $checked [llength $entries] \
    [format "one site (%.3f um) free on each side in the row, of scan flops, clock gates and cells with five or more signal pins" [um $site_width]] \
    [worst $entries]
}

# ---------------------------------------------------------------- reserved tracks

# One track in four of the layer, at the same place in every group of four, holds no
# wire or pin of the level. The reserved place is the one that the full-length
# blockages stand on, or without any the freest one.
proc track_span {low high} {
  global first pitch half tracks
  set from [expr {max(0, int(ceil(double($low - $half - $first) / $pitch)))}]
  set to [expr {min([llength $tracks] - 1, int(floor(double($high + $half - $first) / $pitch)))}]
  set found {}
  for {set index $from} {$index <= $to} {incr index} {
    set track [lindex $tracks $index]
    if {$low < $track + $half && $high > $track - $half} {
      lappend found $index
    }
  }
  return $found
}
if {$::env(RESERVE_LAYER) ne ""} {
  judge reserved_tracks {
    set layer [$tech findLayer $::env(RESERVE_LAYER)]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      error "no tracks on $::env(RESERVE_LAYER)"
    }
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set half [expr {[$layer getWidth] / 2}]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set first [lindex $tracks 0]
    set full [expr {$vertical ? [$die dy] : [$die dx]}]

    # full-length blockages by track
    set blocked {}
    set odd_blockages 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      set low [expr {$vertical ? [$box xMin] : [$box yMin]}]
      set high [expr {$vertical ? [$box xMax] : [$box yMax]}]
      set length [expr {$vertical ? [$box dy] : [$box dx]}]
      if {$length < $full} {
        continue
      }
      set covered [track_span $low $high]
      if {[llength $covered] == 1} {
        dict set blocked [lindex $covered 0] 1
      } else {
        incr odd_blockages
      }
    }

    # tracks taken by a wire or pin of any net, signal or supply
    set taken {}
    set signal_shapes 0
    foreach net [$block getNets] {
      foreach piece [pieces $net] {
        lassign $piece name x1 y1 x2 y2
        if {$name ne $::env(RESERVE_LAYER)} {
          continue
        }
        incr signal_shapes
        foreach index [expr {$vertical ? [track_span $x1 $x2] : [track_span $y1 $y2]}] {
          dict lappend taken $index [list [$net getName] $x1 $y1]
        }
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $layer} {
            continue
          }
          set span [expr {$vertical ? [track_span [$box xMin] [$box xMax]] : [track_span [$box yMin] [$box yMax]]}]
          foreach index $span {
            dict lappend taken $index [list [$net getName] [$box xMin] [$box yMin]]
          }
        }
      }
    }
    foreach term [$block getBTerms] {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          if {[$box getTechLayer] ne $layer} {
            continue
          }
          set span [expr {$vertical ? [track_span [$box xMin] [$box xMax]] : [track_span [$box yMin] [$box yMax]]}]
          foreach index $span {
            dict lappend taken $index [list "pin [$term getName]" [$box xMin] [$box yMin]]
          }
        }
      }
    }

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

    # blockages off the reserved place make the spread uneven
    set entries {}
    set uneven 0
    dict for {index flag} $blocked {
      if {$index % 4 != $phase} {
        incr uneven
        set track [lindex $tracks $index]
        lappend entries [list 0 [format "track %d at %.3f um: blocked, but not the reserved place in its group" $index [um $track]]]
      }
    }
    for {set index $phase} {$index < [llength $tracks]} {incr index 4} {
      if {[dict exists $taken $index]} {
        set owners [lsort -unique [lmap entry [dict get $taken $index] { lindex $entry 0 }]]
        lassign [lindex [dict get $taken $index] 0] owner x y
        lappend entries [list [llength $owners] [format "track %d at %.3f um: %s, first at %s" \
          $index [um [lindex $tracks $index]] [join [lrange $owners 0 2] {, }] [at $x $y]]]
      }
    }
    set text [format "track %d of every four on %s (%d of %d tracks, every %.3f um), %d with a full-length blockage, %d hold a wire or pin" \
      $phase $::env(RESERVE_LAYER) $count [llength $tracks] [um [expr {4 * $pitch}]] $blocks $busy]
    if {$uneven} {
      append text ", $uneven blockages off the reserved place"
    }
    if {$odd_blockages} {
      append text ", $odd_blockages full-length blockages over more than one track"
    }
    set faults [expr {$busy + $uneven}]
    if {!$signal_shapes} {
      append text ", no signal wire on $::env(RESERVE_LAYER), so the signal routing cannot be judged"
      incr faults
    }
    rule reserved_tracks $count $faults $text [worst $entries -decreasing]
  }
} else {
  note "reserved tracks: not a rule of this level"
}

# ---------------------------------------------------------------- the build's rules against the kit

# Non-default rules may only widen and space out: every layer rule of every rule in the
# database at least the layer's width and spacing. A spacing of zero is the layer's own.
judge kit_ndr {
  set checked 0
  set faults 0
  set details {}
  set ndrs [$block getNonDefaultRules]
  if {![llength $ndrs]} {
    error "no non-default rule in the database"
  }
  foreach ndr $ndrs {
    set layers {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      set layer_rule [$ndr getLayerRule $layer]
      if {$layer_rule eq "NULL"} {
        continue
      }
      incr checked
      set width [$layer_rule getWidth]
      set spacing [$layer_rule getSpacing]
      set shown [expr {$spacing ? [format %.3f [um $spacing]] : "kit"}]
      if {$width < [$layer getWidth] || ($spacing && $spacing < [$layer getSpacing])} {
        incr faults
        lappend details [format "%s %s: width %.3f, spacing %s um, under the kit's %.3f and %.3f um" \
          [$ndr getName] [$layer getName] [um $width] $shown [um [$layer getWidth]] [um [$layer getSpacing]]]
      } elseif {$width > [$layer getWidth] || $spacing > [$layer getSpacing]} {
        lappend layers [format "%s %.3f/%s" [$layer getName] [um $width] $shown]
      }
    }
    lappend details "[$ndr getName] above the kit, width/spacing in um: [join $layers {, }]"
  }
  rule kit_ndr $checked $faults "non-default layer rules no narrower and no closer than the kit's layers" $details
}

# The padding that the build script hands the placer, from the script itself, since the
# database does not keep it
judge kit_padding {
  source $::env(FLOW_RULES)
  set padding_calls {}
  rename set_placement_padding {}
  proc set_placement_padding {args} {
    global padding_calls
    lappend padding_calls $args
  }
  product_padding
  if {![llength $padding_calls]} {
    error "the build script sets no padding"
  }
  set checked 0
  set faults 0
  set details {}
  foreach call $padding_calls {
    set masters [expr {[dict exists $call -masters] ? [dict get $call -masters] : "all"}]
    foreach side {-left -right} {
      incr checked
      set sites [expr {[dict exists $call $side] ? [dict get $call $side] : 0}]
      if {![string is integer -strict $sites] || $sites < 1} {
        incr faults
        lappend details "[string range $side 1 end] padding of $sites sites, under one site"
      }
    }
    set used {}
    foreach inst [$block getInsts] {
      dict set used [[$inst getMaster] getName] [$inst getMaster]
    }
    set missing {}
    dict for {name master} $used {
      if {[$master getType] ne "BLOCK" && [padded $master] && $name ni $masters} {
        lappend missing $name
      }
    }
    if {[llength $missing]} {
      incr faults [llength $missing]
      lappend details "masters used without padding: [join [lrange $missing 0 9] {, }]"
    }
    lappend details "[llength $masters] masters padded, left [dict get $call -left] and right [dict get $call -right] sites"
  }
  rule kit_padding $checked $faults "padding of the build script at least one site each side, never below zero" $details
}

# Layer ranges: the level's routing and clock layers inside the kit's, the clock layers
# that the level's scripts hand the rule inside the level's and equal to the rule's, and
# no signal wire above the level's top layer
proc config_value {file name} {
  set text [contents $file]
  if {[regexp -line "^\\s*(export\\s+)?$name\\s*\[?:\]?=\\s*(\\S+)" $text -> export value]} {
    return $value
  }
  return ""
}
proc level_of {name} {
  global tech
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    error "no routing layer $name"
  }
  $layer getRoutingLevel
}
judge kit_layers {
  set kit_low [config_value $::env(KIT_CONFIG) MIN_ROUTING_LAYER]
  set kit_high [config_value $::env(KIT_CONFIG) MAX_ROUTING_LAYER]
  set kit_clock_low [config_value $::env(KIT_CONFIG) MIN_CLK_ROUTING_LAYER]
  if {$kit_low eq "" || $kit_high eq "" || $kit_clock_low eq ""} {
    error "no routing layers in $::env(KIT_CONFIG)"
  }
  set ranges {}
  foreach {name fallback} [list MIN_ROUTING_LAYER $kit_low MAX_ROUTING_LAYER $kit_high MIN_CLK_ROUTING_LAYER $kit_clock_low] {
    set value [config_value $::env(LEVEL_CONFIG) $name]
    dict set ranges $name [expr {$value eq "" ? $fallback : $value}]
  }
  set low [dict get $ranges MIN_ROUTING_LAYER]
  set high [dict get $ranges MAX_ROUTING_LAYER]
  set clock_low [dict get $ranges MIN_CLK_ROUTING_LAYER]

  # the clock layers that the level's scripts hand to the rule
  set calls {}
  foreach file [lsort [glob -nocomplain -directory $::env(FLOW_DIR) *.tcl]] {
    set text [contents $file]
    foreach {match command layers} [regexp -all -inline {product_(clock_rule|clock_layers)\s+\{([^\}]*)\}} $text] {
      lappend calls [list [file tail $file] $command $layers]
    }
  }
  if {![llength $calls]} {
    error "no clock rule call in $::env(FLOW_DIR)"
  }

  set checks [list \
    [list "routing $low-$high within the kit's $kit_low-$kit_high" \
      [expr {[level_of $low] >= [level_of $kit_low] && [level_of $high] <= [level_of $kit_high]}]] \
    [list "clock routing from $clock_low within the kit's from $kit_clock_low and the level's $low-$high" \
      [expr {[level_of $clock_low] >= [level_of $kit_clock_low] && [level_of $clock_low] >= [level_of $low]}]]]
  set rule_low [level_of [lindex $::env(CLOCK_LAYERS) 0]]
  set rule_high [level_of [lindex $::env(CLOCK_LAYERS) end]]
  lappend checks [list "rule's clock layers $::env(CLOCK_LAYERS) within the level's $low-$high" \
    [expr {$rule_low >= [level_of $low] && $rule_high <= [level_of $high]}]]
  foreach call $calls {
    lassign $call file command layers
    set call_low [level_of [lindex $layers 0]]
    set call_high [level_of [lindex $layers end]]
    lappend checks [list "$file product_$command {$layers} within the rule's $::env(CLOCK_LAYERS)" \
      [expr {$call_low >= $rule_low && $call_high <= $rule_high && $call_low <= $call_high}]]
  }

  # signal wires in the database
  set used {}
  foreach net [$block getNets] {
    foreach piece [pieces $net] {
      dict set used [lindex $piece 0] 1
    }
  }
  set top_used ""
  foreach name [dict keys $used] {
    if {$top_used eq "" || [level_of $name] > [level_of $top_used]} {
      set top_used $name
    }
  }
  if {$top_used eq ""} {
    error "no signal wire to judge"
  }
  lappend checks [list "signal wires on [join [lsort [dict keys $used]] { }], none above $high" \
    [expr {[level_of $top_used] <= [level_of $high]}]]

  set faults 0
  set details {}
  foreach check $checks {
    lassign $check text ok
    if {!$ok} {
      incr faults
    }
    lappend details "[expr {$ok ? {ok} : {wider}}]: $text"
  }
  rule kit_layers [llength $checks] $faults "no layer range of the level or the rule wider than the kit's" $details
}

# Tracks: every track of the database is one of the kit's, so that the build has only
# removed tracks, and every full-length blockage on the reserved layer covers one track
judge kit_tracks {
  set kit {}
  set text [contents $::env(KIT_TRACKS)]
  foreach {match name x_offset x_pitch y_offset y_pitch} [regexp -all -inline -line \
      {^\s*make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)} $text] {
    dict lappend kit $name [list $x_offset $x_pitch $y_offset $y_pitch]
  }
  if {![dict size $kit]} {
    error "no tracks in $::env(KIT_TRACKS)"
  }
  set checked 0
  set faults 0
  set details {}
  foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    set name [$layer getName]
    if {![dict exists $kit $name]} {
      incr faults
      lappend details "$name: tracks that the kit does not make"
      continue
    }
    foreach axis {x y} low [list [$die xMin] [$die yMin]] high [list [$die xMax] [$die yMax]] {
      set allowed {}
      foreach pattern [dict get $kit $name] {
        lassign $pattern x_offset x_pitch y_offset y_pitch
        set offset [expr {round(($axis eq "x" ? $x_offset : $y_offset) * $dbu)}]
        set step [expr {round(($axis eq "x" ? $x_pitch : $y_pitch) * $dbu)}]
        for {set coordinate [expr {$low + $offset}]} {$coordinate <= $high} {incr coordinate $step} {
          dict set allowed $coordinate 1
        }
      }
      set coordinates [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
      set extra {}
      foreach coordinate $coordinates {
        if {![dict exists $allowed $coordinate]} {
          lappend extra $coordinate
        }
      }
      incr checked [llength $coordinates]
      if {[llength $extra]} {
        incr faults [llength $extra]
        lappend details [format "%s %s: %d tracks off the kit's grid, first at %.3f um" \
          $name $axis [llength $extra] [um [lindex $extra 0]]]
      }
      if {$name eq $::env(RESERVE_LAYER) || $name in $::env(CLOCK_LAYERS)} {
        lappend details [format "%s %s: %d tracks, the kit's grid gives %d" $name $axis [llength $coordinates] [dict size $allowed]]
      }
    }
  }
  if {!$checked} {
    error "no tracks in the database"
  }

  # the reserve's blockages
  if {$::env(RESERVE_LAYER) ne ""} {
    set layer [$tech findLayer $::env(RESERVE_LAYER)]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set tracks [expr {$vertical ? [[$block findTrackGrid $layer] getGridX] : [[$block findTrackGrid $layer] getGridY]}]
    set half [expr {[$layer getWidth] / 2}]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set first [lindex $tracks 0]
    set full [expr {$vertical ? [$die dy] : [$die dx]}]
    set blockages 0
    set wide 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne $layer || ($vertical ? [$box dy] : [$box dx]) < $full} {
        continue
      }
      incr blockages
      incr checked
      set low [expr {$vertical ? [$box xMin] : [$box yMin]}]
      set high [expr {$vertical ? [$box xMax] : [$box yMax]}]
      if {[llength [track_span $low $high]] != 1} {
        incr wide
        incr faults
        if {$wide <= 5} {
          lappend details [format "%s blockage from %.3f to %.3f um over [llength [track_span $low $high]] tracks" \
            $::env(RESERVE_LAYER) [um $low] [um $high]]
        }
      }
    }
    lappend details "$::env(RESERVE_LAYER): $blockages full-length blockages, $wide over more than one track"
  }
  rule kit_tracks $checked $faults "every track on the kit's grid, and each reserve blockage over one track" $details
}

finish
