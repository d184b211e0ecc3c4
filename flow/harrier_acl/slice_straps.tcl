# M7 straps over the slices, on the routed top. The grid generator leaves out every M7
# strap that has a closure on the next track, and the bus closures stand beside each
# strap over the slices, so from x 115 to 685 um the slices' M6 supply pins met no top
# strap and took their current sideways from the die's sides: with the slices' own power
# in the drop analysis the top read 17.6% on VDD (run ir_slicepower). Setting the
# closures after the grid brought the straps back, but the router had run bus wires on
# the free strap tracks over the slices and then left over a thousand violations. So the
# straps are laid here, after the last routing, on each strap track over each slice
# wherever no wire or via lies within TOP_STRAP_CLEARANCE of it, in pieces that cross
# at least one M8 strap and one M6 supply pin of their own net, with the grid's own vias
# at every such crossing. The tracks beside a strap are closed over the slices, so a
# piece has no wire on the next track. Needs plan.tcl's procedures and the routed block.
source [file join [file dirname [info script]] plan.tcl]

proc straps_dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Occupied y spans on each M7 track, from every signal and clock wire: M7 segments and
# patches, and the M7 metal of vias, lengthened by the clearance. A shape takes a track
# when it comes closer to the strap's centre line than half the strap's width and the
# layer's spacing (48 nm): a wire on the next track keeps its distance.
proc straps_occupied {block clearance tracks} {
  set occupied {}
  set half [straps_dbu 0.016]
  set via_half [straps_dbu 0.04]
  set dec [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $dec begin $wire
    set previous {}
    set layer ""
    while {1} {
      set op [$dec next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      # a path's first point comes with the next POINT; a junction starts at a point
      # of the wire already laid
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [[$dec getLayer] getName]
        set previous {}
        continue
      }
      if {$op == $odb::dbWireDecoder_JUNCTION} {
        set layer [[$dec getLayer] getName]
        set previous [$dec getPoint]
        continue
      }
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [$dec getPoint]
        lassign $previous x1 y1
        lassign $point x2 y2
        if {$layer eq "M7" && [llength $previous] >= 2} {
          if {$x1 != $x2 && $y1 != $y2} {
            utl::error FLW 970 "slice straps: a wire of [$net getName] runs askew on M7, from\
 $x1 $y1 to $x2 $y2"
          }
          lappend boxes($net) [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2)}] \
            [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2)}]]
        }
        set previous $point
        continue
      }
      if {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        if {$op == $odb::dbWireDecoder_VIA} {
          set via [$dec getVia]
          set top [[$via getTopLayer] getName]
          set bottom [[$via getBottomLayer] getName]
        } else {
          set via [$dec getTechVia]
          set top [[$via getTopLayer] getName]
          set bottom [[$via getBottomLayer] getName]
        }
        if {[llength $previous] >= 2 && ("M7" eq $top || "M7" eq $bottom)} {
          lassign $previous x y
          lappend boxes($net) [list [expr {$x - $via_half}] [expr {$y - $via_half}] [expr {$x + $via_half}] [expr {$y + $via_half}]]
        }
        set layer [expr {$layer eq $top ? $bottom : $top}]
        continue
      }
      if {$op == $odb::dbWireDecoder_RECT && $layer eq "M7" && [llength $previous] >= 2} {
        # a patch: taken as 0.2 um round the point it hangs on
        lassign $previous x y
        set reach [straps_dbu 0.2]
        lappend boxes($net) [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
      }
    }
  }
  # each box against the tracks it comes near
  set reach [straps_dbu 0.048]
  set sorted [lsort -integer $tracks]
  foreach name [array names boxes] {
    foreach box $boxes($name) {
      lassign $box x1 y1 x2 y2
      set start [lsearch -integer -sorted -bisect $sorted [expr {$x1 - $reach}]]
      foreach x [lrange $sorted [expr {max(0, $start)}] end] {
        if {$x + $reach <= $x1} {
          continue
        }
        if {$x - $reach >= $x2} {
          break
        }
        dict lappend occupied $x [list [expr {$y1 - $clearance}] [expr {$y2 + $clearance}]]
      }
    }
  }
  return $occupied
}

# How far the cuts of a via reach from its origin along y, with the 11 nm that the deck
# asks of M7 around a V6 or V7 cut and 9 nm more
proc straps_cut_reach {via} {
  set reach 0
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      set reach [expr {max($reach, abs([$box yMin]), abs([$box yMax]))}]
    }
  }
  return [expr {$reach + [straps_dbu 0.020]}]
}

# free pieces of [low, high] outside the occupied spans
proc straps_free {low high spans} {
  set pieces [list [list $low $high]]
  foreach span $spans {
    lassign $span s1 s2
    set next {}
    foreach piece $pieces {
      lassign $piece p1 p2
      if {$s2 <= $p1 || $s1 >= $p2} {
        lappend next $piece
        continue
      }
      if {$s1 > $p1} {
        lappend next [list $p1 $s1]
      }
      if {$s2 < $p2} {
        lappend next [list $s2 $p2]
      }
    }
    set pieces $next
  }
  return $pieces
}

# The grid generator ends some M7 straps at the edge of an M8 strap, 4 nm past the last
# V7 cut, where the deck asks 11 nm (V7.M7.EN.1: 170 markers in the top's DRC, run
# drc_top1, at the north strip and the slice edges). Each such end is lengthened to the
# cut's reach of straps_cut_reach, unless a wire lies within the clearance there. At such
# an end the via loses its cut row nearest the end instead (3 ends of the sixth round's
# layout, run straps2): its copy with one row fewer stands half a cut pitch further in,
# so that the strap reaches past the new last cut by more than the enclosure.
proc straps_short_via {block via} {
  set name "[$via getName]_short"
  set short [$block findVia $name]
  if {$short ne "NULL"} {
    return $short
  }
  set params [$via getViaParams]
  $params setNumCutRows [expr {[$params getNumCutRows] - 1}]
  set short [odb::dbVia_create $block $name]
  $short setViaParams $params
  return $short
}

proc straps_mend_ends {block occupied} {
  set tech [[ord::get_db] getTech]
  set m7 [$tech findLayer M7]
  set mended 0
  set shortened 0
  set left 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set vias {}
    set straps {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            continue
          }
          set layers {}
          foreach box [$via getBoxes] {
            lappend layers [[$box getTechLayer] getName]
          }
          if {"M7" ni $layers} {
            continue
          }
          lassign [$sbox getViaXY] x y
          set cut 0
          foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getType] eq "CUT"} {
              set cut [expr {max($cut, abs([$box yMin]), abs([$box yMax]))}]
            }
          }
          dict lappend vias $x [list $y $cut [straps_cut_reach $via] $sbox $swire]
        } elseif {[$sbox getTechLayer] eq $m7} {
          lappend straps [list $swire $sbox]
        }
      }
    }
    set enclosure [straps_dbu 0.011]
    foreach item $straps {
      lassign $item swire sbox
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      if {![dict exists $vias $x]} {
        continue
      }
      set y1 [$sbox yMin]
      set y2 [$sbox yMax]
      set low $y1
      set high $y2
      set short_ends {}
      foreach via [dict get $vias $x] {
        lassign $via y cut reach
        if {$y < $y1 || $y > $y2} {
          continue
        }
        if {$y - $cut - $y1 < $enclosure} {
          set low [expr {min($low, $y - $reach)}]
          lappend short_ends [list $via 1]
        }
        if {$y2 - $y - $cut < $enclosure} {
          set high [expr {max($high, $y + $reach)}]
          lappend short_ends [list $via -1]
        }
      }
      if {$low == $y1 && $high == $y2} {
        continue
      }
      set clear 1
      if {[dict exists $occupied $x]} {
        foreach span [dict get $occupied $x] {
          lassign $span s1 s2
          if {($low < $y1 && $s2 > $low && $s1 < $y1) || ($high > $y2 && $s1 < $high && $s2 > $y2)} {
            set clear 0
          }
        }
      }
      if {!$clear} {
        foreach end $short_ends {
          lassign $end via direction
          lassign $via y cut reach via_box via_swire
          set block_via [$via_box getBlockVia]
          if {![$block_via hasParams] || [[$block_via getViaParams] getNumCutRows] < 2} {
            incr left
            continue
          }
          set params [$block_via getViaParams]
          # one row fewer, moved half a cut pitch away from the end
          set shift [expr {$direction * ([$params getYCutSize] + [$params getYCutSpacing]) / 2}]
          set short [straps_short_via $block $block_via]
          odb::dbSBox_destroy $via_box
          odb::dbSBox_create $via_swire $short $x [expr {$y + $shift}] STRIPE
          incr shortened
        }
        continue
      }
      set x1 [$sbox xMin]
      set x2 [$sbox xMax]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $m7 $x1 $low $x2 $high STRIPE
      incr mended
    }
  }
  utl::info FLW 971 "slice straps: $mended M7 strap ends lengthened past their V7 cuts, $shortened\
 vias given one cut row fewer for wires nearby, $left left"
}

proc slice_straps {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  set m8 [$tech findLayer M8]
  set clearance [straps_dbu $::env(TOP_STRAP_CLEARANCE)]
  set half_width [expr {[$m7 getWidth] / 2}]
  set bus [bus_columns $block 1]
  set pitch [straps_dbu [expr {[dict get $bus unit] * [dict get $bus group_pitch]}]]
  set first [straps_dbu [dict get $bus vdd]]
  set die [$block getDieArea]

  # the grid's vias between M6 and M7 and between M7 and M8
  set via67 [$block findVia $::env(TOP_STRAP_VIA_M6_M7)]
  set via78 [$block findVia $::env(TOP_STRAP_VIA_M7_M8)]
  if {$via67 eq "NULL" || $via78 eq "NULL"} {
    utl::error FLW 967 "slice straps: the grid's vias $::env(TOP_STRAP_VIA_M6_M7) and\
 $::env(TOP_STRAP_VIA_M7_M8) are not in the block"
  }
  set reach67 [straps_cut_reach $via67]
  set reach78 [straps_cut_reach $via78]

  # strap tracks of each net, and the M7 and M8 shapes each net has already
  set tracks {}
  set net_of {}
  for {set x $first} {$x < [$die xMax]} {incr x $pitch} {
    dict set net_of $x VDD
    dict set net_of [expr {$x + $pitch / 2}] VSS
  }
  dict for {x name} $net_of {
    lappend tracks $x
  }
  set m7_taken {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    dict set nets $name $net
    dict set m8_spans $name {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        set layer [$sbox getTechLayer]
        if {$layer eq $m8} {
          dict lappend m8_spans $name [list [$sbox yMin] [$sbox yMax] [$sbox xMin] [$sbox xMax]]
        } elseif {$layer eq $m7} {
          set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
          dict lappend m7_taken $x [list [expr {[$sbox yMin] - $clearance}] [expr {[$sbox yMax] + $clearance}]]
        }
      }
    }
  }

  set occupied [straps_occupied $block $clearance $tracks]
  straps_mend_ends $block $occupied
  set pieces 0
  set length 0
  set vias67 0
  set vias78 0
  set swires {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TOP_SLICE_MASTER)} {
      continue
    }
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
      utl::error FLW 968 "slice straps: [$inst getName] stands in $orient, not R0 or MX"
    }
    # the slice's M6 supply pins, in the die's coordinates
    set pins {}
    foreach mterm [[$inst getMaster] getMTerms] {
      set name [$mterm getName]
      if {$name ni {VDD VSS}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne $m6} {
            continue
          }
          if {$orient eq "R0"} {
            set y1 [expr {[$box yMin] + [$geometry yMin]}]
            set y2 [expr {[$box yMin] + [$geometry yMax]}]
          } else {
            set y1 [expr {[$box yMax] - [$geometry yMax]}]
            set y2 [expr {[$box yMax] - [$geometry yMin]}]
          }
          dict lappend pins $name [list $y1 $y2 [expr {[$box xMin] + [$geometry xMin]}] \
            [expr {[$box xMin] + [$geometry xMax]}]]
        }
      }
    }
    foreach x $tracks {
      if {$x - $half_width < [$box xMin] || $x + $half_width > [$box xMax]} {
        continue
      }
      set name [dict get $net_of $x]
      set spans {}
      if {[dict exists $occupied $x]} {
        set spans [dict get $occupied $x]
      }
      if {[dict exists $m7_taken $x]} {
        set spans [concat $spans [dict get $m7_taken $x]]
      }
      foreach piece [straps_free [$box yMin] [$box yMax] $spans] {
        lassign $piece low high
        # crossings of the piece with its net's M8 straps and the slice's M6 pins
        # crossings whose vias, with the cut enclosure, fit in the piece
        set up {}
        foreach span [dict get $m8_spans $name] {
          lassign $span y1 y2 x1 x2
          set y [expr {($y1 + $y2) / 2}]
          if {$x >= $x1 && $x <= $x2 && $y - $reach78 >= $low && $y + $reach78 <= $high} {
            lappend up $y
          }
        }
        set down {}
        foreach span [dict get $pins $name] {
          lassign $span y1 y2 x1 x2
          set y [expr {($y1 + $y2) / 2}]
          if {$x - $half_width >= $x1 && $x + $half_width <= $x2 && $y - $reach67 >= $low
              && $y + $reach67 <= $high} {
            lappend down $y
          }
        }
        if {[llength $up] == 0 || [llength $down] == 0} {
          continue
        }
        # the piece runs from its first crossing to its last, past the cuts by the enclosure
        set ends {}
        foreach y $up {
          lappend ends [expr {$y - $reach78}] [expr {$y + $reach78}]
        }
        foreach y $down {
          lappend ends [expr {$y - $reach67}] [expr {$y + $reach67}]
        }
        set ends [lsort -integer $ends]
        set y1 [lindex $ends 0]
        set y2 [lindex $ends end]
        if {![dict exists $swires $name]} {
          dict set swires $name [odb::dbSWire_create [dict get $nets $name] ROUTED]
        }
        set swire [dict get $swires $name]
        odb::dbSBox_create $swire $m7 [expr {$x - $half_width}] $y1 [expr {$x + $half_width}] $y2 STRIPE
        foreach y $up {
          odb::dbSBox_create $swire $via78 $x $y STRIPE
          incr vias78
        }
        foreach y $down {
          odb::dbSBox_create $swire $via67 $x $y STRIPE
          incr vias67
        }
        incr pieces
        incr length [expr {$y2 - $y1}]
      }
    }
  }
  utl::info FLW 969 [format "slice straps: %d M7 pieces, %.1f um, %d vias to the slices' M6 pins and\
 %d to the M8 straps" $pieces [expr {double($length) / [$block getDbUnitsPerMicron]}] $vias67 $vias78]
  straps_join $block $tracks $occupied [straps_dbu $::env(TOP_STRAP_JOIN_GAP)]
}

# The pieces over the slices end at their last crossing, and the grid's straps in the
# spine start inside it, so the channel rows between a slice and the spine reached M7
# only a strap pitch away: the router's drop analysis read 18.7 mV there, at the spine's
# south edge over slice 0 (commit 99d53d5). Two M7 shapes of a net on one track, at most
# gap apart, are joined wherever no wire or via lies within the clearance between them.
proc straps_join {block tracks occupied gap} {
  set m7 [[[ord::get_db] getTech] findLayer M7]
  set joined 0
  set length 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set shapes {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $m7} {
          set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
          dict lappend shapes $x [list [$sbox yMin] [$sbox yMax] [$sbox xMin] [$sbox xMax]]
        }
      }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    dict for {x list} $shapes {
      if {$x ni $tracks} {
        continue
      }
      set spans {}
      if {[dict exists $occupied $x]} {
        set spans [dict get $occupied $x]
      }
      set reach -1
      set previous {}
      foreach shape [lsort -integer -index 0 $list] {
        lassign $shape y1 y2 x1 x2
        if {[llength $previous] && $y1 > $reach && $y1 - $reach <= $gap} {
          lassign $previous p1 p2 px1 px2
          if {[straps_free $reach $y1 $spans] eq [list [list $reach $y1]]} {
            odb::dbSBox_create $swire $m7 [expr {max($x1, $px1)}] $reach [expr {min($x2, $px2)}] $y1 STRIPE
            incr joined
            incr length [expr {$y1 - $reach}]
          }
        }
        if {$y2 > $reach} {
          set reach $y2
          set previous $shape
        }
      }
    }
  }
  utl::info FLW 972 [format "slice straps: %d gaps of at most %.1f um between M7 straps joined, %.1f um" \
    $joined [expr {double($gap) / [$block getDbUnitsPerMicron]}] [expr {double($length) / [$block getDbUnitsPerMicron]}]]
}

slice_straps
