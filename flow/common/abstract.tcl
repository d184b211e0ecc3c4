# Abstract of a level for the level above: its LEF and one corner's timing view, in
# a session of its own. Settings: DB_FILE, LIB_FILES (that corner), SDC_FILE, RC_FILE,
# CORNER, LIB_FILE, LEF_FILE (written with the slow corner only), and for a level with
# its clock tree built SPEF_FILE (extracted wires; else wires are estimated from the
# placement) and CLOCK_TREE_BUILT=1 (port budgets follow the tree, clocks propagated).
# The SDC must not name a driving cell, or every arc would carry its delay.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# The abstract's obstructions take in the supply straps, which are pins as well: cut every
# pin shape out of the obstructions on its layer, with a clearance, in the LEF as written
proc free_pins {lef_file clearance} {
  set channel [open $lef_file]
  set lines [split [read $channel] "\n"]
  close $channel

  set pins {}
  set section ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s} $line]} {
      set section pin
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$section eq "pin" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      dict lappend pins $layer [list [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] \
        [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]]
    }
  }

  set out {}
  set section ""
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set section ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$section eq "obs" && [dict exists $pins $layer]
              && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent x1 y1 x2 y2]} {
      set pieces [list [list $x1 $y1 $x2 $y2]]
      foreach hole [dict get $pins $layer] {
        lassign $hole hx1 hy1 hx2 hy2
        set next {}
        foreach piece $pieces {
          lassign $piece px1 py1 px2 py2
          if {$hx1 >= $px2 || $hx2 <= $px1 || $hy1 >= $py2 || $hy2 <= $py1} {
            lappend next $piece
            continue
          }
          incr cut
          if {$hy1 > $py1} { lappend next [list $px1 $py1 $px2 $hy1] }
          if {$hy2 < $py2} { lappend next [list $px1 $hy2 $px2 $py2] }
          set low [expr {max($py1, $hy1)}]
          set high [expr {min($py2, $hy2)}]
          if {$hx1 > $px1} { lappend next [list $px1 $low $hx1 $high] }
          if {$hx2 < $px2} { lappend next [list $hx2 $low $px2 $high] }
        }
        set pieces $next
      }
      foreach piece $pieces {
        lappend out [format "%sRECT  %.4f %.4f %.4f %.4f ;" $indent {*}$piece]
      }
      continue
    }
    lappend out $line
  }
  set channel [open $lef_file w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  utl::info FLW 990 "abstract: $cut obstructions cut back from the pins"
}

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(CORNER) $::env(LIB_FILE)
if {$::env(CORNER) eq "SS"} {
  set lef_args -bloat_occupied_layers
  if {[info exists ::env(ABSTRACT_LEF_ARGS)]} {
    set lef_args $::env(ABSTRACT_LEF_ARGS)
  }

  # Real shapes only on the pin layer along the pin edge: ABSTRACT_PIN_LAYERS are closed
  # but for ABSTRACT_OPEN_NORTH under the north edge, ABSTRACT_CLOSED_LAYERS everywhere,
  # so that the level above reaches the pins and finds no way along the edge
  if {[info exists ::env(ABSTRACT_OPEN_NORTH)]} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    set open [expr {int(round($::env(ABSTRACT_OPEN_NORTH) * [$block getDbUnitsPerMicron]))}]
    foreach layer_name $::env(ABSTRACT_PIN_LAYERS) {
      odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] - $open}]
    }
    # The closures leave the block's own pins free, such as supply straps across the die,
    # three tracks clear, so that the abstract's merging of shapes does not close them.
    foreach layer_name $::env(ABSTRACT_CLOSED_LAYERS) {
      set layer [$tech findLayer $layer_name]
      set spans [list [list [$die yMin] [$die yMax]]]
      foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
          foreach box [$pin getBoxes] {
            if {[$box getTechLayer] ne $layer} {
              continue
            }
            set low [expr {[$box yMin] - 3 * [$layer getPitch]}]
            set high [expr {[$box yMax] + 3 * [$layer getPitch]}]
            set pieces {}
            foreach span $spans {
              lassign $span y1 y2
              if {$high <= $y1 || $low >= $y2} {
                lappend pieces $span
                continue
              }
              if {$low > $y1} {
                lappend pieces [list $y1 $low]
              }
              if {$high < $y2} {
                lappend pieces [list $high $y2]
              }
            }
            set spans $pieces
          }
        }
      }
      foreach span $spans {
        odb::dbObstruction_create $block $layer [$die xMin] [lindex $span 0] [$die xMax] [lindex $span 1]
      }
    }
  }
  write_abstract_lef {*}$lef_args $::env(LEF_FILE)
  if {[info exists ::env(ABSTRACT_OPEN_NORTH)]} {
    free_pins $::env(LEF_FILE) $::env(ABSTRACT_PIN_CLEARANCE)
  }
}
