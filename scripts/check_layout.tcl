# Floorplan and scan targets of a placed level. Settings: LEF_FILES, DEF_FILE,
# TARGETS (a file of "name value..." lines, as flow/acl_slice/layout.targets; optional
# scan_bits LOW-HIGH limits the chains to those scan_in bits), SETTINGS (the level's
# flow settings, read for MAX_ROUTING_LAYER and SCAN_CHAINS).
# Prints PASS or FAIL for each target, and exits 1 if any fails or can't be judged.

set failures 0
proc pass {text} {
  puts "PASS: $text"
}
proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}
proc finish {} {
  global failures
  if {$failures} {
    puts "check_layout: $failures failed"
    exit 1
  }
  puts "check_layout: all passed"
  exit 0
}

# targets
set known {utilization_min_pct utilization_max_pct aspect_max pin_edge pin_layers
  supply_pin_layer max_routing_layer macro_orients pin_channel_min_um plain_channel_max_um
  scan_chains scan_bits}
set optional {pin_edge scan_bits}
set edges {}
set channel [open $::env(TARGETS)]
while {[gets $channel line] >= 0} {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  set key [lindex $line 0]
  if {$key ni $known} {
    fail "unknown target $key in $::env(TARGETS)"
  } elseif {$key eq "pin_edge"} {
    lappend edges [lrange $line 1 end]
  } else {
    set target($key) [lrange $line 1 end]
  }
}
close $channel
foreach key $known {
  if {$key in $optional} {
    continue
  }
  if {![info exists target($key)]} {
    fail "target $key is missing from $::env(TARGETS)"
  }
}
if {![llength $edges]} {
  fail "no pin_edge target in $::env(TARGETS)"
}

# flow settings: plain "export NAME = value" lines
set channel [open $::env(SETTINGS)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    set setting($name) $value
  }
}
close $channel
if {$failures} {
  finish
}

# layout
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
# Both levels have their core on the die. A DEF gives only rows, and the slice has none
# under its pin band, so the die is taken.
set core [$block getDieArea]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# outline and utilization
set width [um [$core dx]]
set height [um [$core dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
set text [format "outline %.2f x %.2f um, %.3f:1 (at most %s)" $width $height $aspect $target(aspect_max)]
if {$aspect <= $target(aspect_max)} { pass $text } else { fail $text }

set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
    continue
  }
  set name [$master getName]
  if {[string match FILL* $name] || [string match DECAP* $name]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $used / ($width * $height)}]
set text [format "utilization %.1f%% (%s to %s)" $utilization $target(utilization_min_pct) $target(utilization_max_pct)]
if {$utilization >= $target(utilization_min_pct) && $utilization <= $target(utilization_max_pct)} {
  pass $text
} else {
  fail $text
}

# pins: side, layer
set layer_number {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set layer_number [$layer getName] [$layer getRoutingLevel]
  }
}
set top_level [dict get $layer_number $target(max_routing_layer)]
proc edge_of {box} {
  global die
  set distances [list \
    N [expr {[$die yMax] - [$box yMax]}] S [expr {[$box yMin] - [$die yMin]}] \
    E [expr {[$die xMax] - [$box xMax]}] W [expr {[$box xMin] - [$die xMin]}]]
  set best [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  return $best
}
set signal_pins 0
set supply_pins 0
set pin_faults 0
foreach term [$block getBTerms] {
  set name [$term getName]
  set supply [expr {[$term getSigType] in {POWER GROUND}}]
  set boxes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes $box
    }
  }
  if {![llength $boxes]} {
    fail "pin $name has no shape"
    incr pin_faults
    continue
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {$supply} {
      if {$layer ne $target(supply_pin_layer)} {
        fail "supply pin $name on $layer, not $target(supply_pin_layer)"
        incr pin_faults
      }
      continue
    }
    if {$layer ni $target(pin_layers) || [dict get $layer_number $layer] > $top_level} {
      fail "pin $name on $layer, not on $target(pin_layers)"
      incr pin_faults
    }
    set side [edge_of $box]
    set allowed ""
    foreach rule $edges {
      if {[string match [lindex $rule 0] $name]} {
        set allowed [lrange $rule 1 end]
        break
      }
    }
    if {$side ni $allowed} {
      fail "pin $name on edge $side, not $allowed"
      incr pin_faults
    }
  }
  if {$supply} { incr supply_pins } else { incr signal_pins }
}
if {!$pin_faults} {
  pass "$signal_pins signal pins on their edges and layers, $supply_pins supply pins on $target(supply_pin_layer)"
}

# routing layers of the settings
if {![info exists setting(MAX_ROUTING_LAYER)]} {
  fail "MAX_ROUTING_LAYER is not set in $::env(SETTINGS)"
} elseif {$setting(MAX_ROUTING_LAYER) ne $target(max_routing_layer)} {
  fail "MAX_ROUTING_LAYER is $setting(MAX_ROUTING_LAYER), not $target(max_routing_layer)"
} else {
  pass "top routing layer $setting(MAX_ROUTING_LAYER)"
}
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [dict get $layer_number [[$shape getTechLayer] getName]] > $top_level} {
      incr high
    }
  }
}
if {$high} {
  fail "$high signal wire shapes above $target(max_routing_layer)"
} else {
  pass "no signal wire above $target(max_routing_layer)"
}

# macros: orientation, pin edge towards a channel, backs across plain channels
set boxes {}
foreach inst $macros {
  lappend boxes [$inst getBBox]
}
# Free distance from a macro's side to the next macro or the core edge, over its length
proc gap_to {box side boxes} {
  global core
  switch $side {
    W { set gap [expr {[$box xMin] - [$core xMin]}] }
    E { set gap [expr {[$core xMax] - [$box xMax]}] }
    S { set gap [expr {[$box yMin] - [$core yMin]}] }
    N { set gap [expr {[$core yMax] - [$box yMax]}] }
  }
  foreach other $boxes {
    if {$side in {W E}} {
      if {[$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} {
        continue
      }
    } elseif {[$other xMax] <= [$box xMin] || [$other xMin] >= [$box xMax]} {
      continue
    }
    if {$side eq "W" && [$other xMax] <= [$box xMin]} {
      set gap [expr {min($gap, [$box xMin] - [$other xMax])}]
    } elseif {$side eq "E" && [$other xMin] >= [$box xMax]} {
      set gap [expr {min($gap, [$other xMin] - [$box xMax])}]
    } elseif {$side eq "S" && [$other yMax] <= [$box yMin]} {
      set gap [expr {min($gap, [$box yMin] - [$other yMax])}]
    } elseif {$side eq "N" && [$other yMin] >= [$box yMax]} {
      set gap [expr {min($gap, [$other yMin] - [$box yMax])}]
    }
  }
  return $gap
}
set macro_faults 0
set plain_gaps {}
foreach inst $macros box $boxes {
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni $target(macro_orients)} {
    fail "macro $name is $orient, not $target(macro_orients)"
    incr macro_faults
  }
  # pin edge: the side towards which the signal pins lie, by their mean offset
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + (([$pin xMin] + [$pin xMax]) - ([$box xMin] + [$box xMax])) / double([$box dx])}]
    set sum_y [expr {$sum_y + (([$pin yMin] + [$pin yMax]) - ([$box yMin] + [$box yMax])) / double([$box dy])}]
    incr count
  }
  if {!$count} {
    fail "macro $name has no signal pin"
    incr macro_faults
    continue
  }
  if {abs($sum_x) >= abs($sum_y)} {
    set pin_side [expr {$sum_x < 0 ? "W" : "E"}]
    set back_side [expr {$sum_x < 0 ? "E" : "W"}]
  } else {
    set pin_side [expr {$sum_y < 0 ? "S" : "N"}]
    set back_side [expr {$sum_y < 0 ? "N" : "S"}]
  }
  set front [um [gap_to $box $pin_side $boxes]]
  set back [um [gap_to $box $back_side $boxes]]
  if {$front < $target(pin_channel_min_um)} {
    fail [format "macro %s faces %.2f um of channel on its pin edge %s (at least %s)" \
      $name $front $pin_side $target(pin_channel_min_um)]
    incr macro_faults
  }
  # a back edge is flush, across a plain channel, or on an open area that holds cells
  if {$back > $target(plain_channel_max_um) && $back < $target(pin_channel_min_um)} {
    fail [format "macro %s leaves %.2f um behind its back edge %s, neither a plain channel (at most %s) nor a channel" \
      $name $back $back_side $target(plain_channel_max_um)]
    incr macro_faults
  } elseif {$back > 0 && $back <= $target(plain_channel_max_um)} {
    set depth [expr {int(round($back * $dbu))}]
    switch $back_side {
      E { lappend plain_gaps [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]] }
      W { lappend plain_gaps [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]] }
      N { lappend plain_gaps [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]] }
      S { lappend plain_gaps [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]] }
    }
  }
}
if {!$macro_faults} {
  pass "[llength $macros] macros turned $target(macro_orients), pins to channels of at least $target(pin_channel_min_um) um, backs flush, open or at most $target(plain_channel_max_um) um apart"
}

# keep-outs: no cell inside a plain channel
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach gap $plain_gaps {
    lassign $gap x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      incr intruders
      if {$intruders <= 5} {
        fail "cell [$inst getName] lies in a plain channel"
      }
    }
  }
}
if {!$intruders} {
  pass "[llength $plain_gaps] plain channel pieces hold no cells"
}

# scan chains, traced from each scan input port through buffers to a scan output port
set scan_flops {}
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
# The scan loads behind a net, through buffers and inverters: SI pins and output ports
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach term [$net getBTerms] {
        if {[$term getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$term getName]]} {
          lappend found [list port [$term getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}
set chains 0
set chain_faults 0
foreach term [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> index]} {
    continue
  }
  if {[info exists target(scan_bits)]} {
    lassign [split $target(scan_bits) -] low high
    if {$index < $low || $index > $high} {
      continue
    }
  }
  set net [$term getNet]
  set length 0
  set end ""
  for {set step 0} {$net ne "NULL" && $step < 1000000} {incr step} {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] == 1} {
      set inst [lindex $flops 0 1]
      dict incr scan_flops [$inst getName]
      incr length
      set net [[$inst findITerm QN] getNet]
    } elseif {[llength $flops] == 0 && [llength $ports] == 1} {
      set end [lindex $ports 0 1]
      break
    } else {
      set end "net [$net getName], which reaches [llength $flops] scan inputs and [llength $ports] scan outputs"
      break
    }
  }
  if {$end ne "scan_out\[$index\]"} {
    fail "chain from scan_in\[$index\] ends at [expr {$end eq "" ? "nothing" : $end}] after $length flops"
    incr chain_faults
  } else {
    incr chains
    lappend lengths $length
  }
}
set stitched [llength [lsearch -all -exact [dict values $scan_flops] 1]]
set total [dict size $scan_flops]
if {$chains != $target(scan_chains)} {
  fail "$chains whole scan chains, not $target(scan_chains)"
} elseif {![info exists setting(SCAN_CHAINS)] || $setting(SCAN_CHAINS) != $target(scan_chains)} {
  fail "SCAN_CHAINS in the settings is not $target(scan_chains)"
} elseif {$stitched != $total} {
  fail "$stitched of $total scan flops are on exactly one chain"
} else {
  pass "$chains scan chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops hold all $total scan flops"
}

finish
