# Product rules, tightening the kit. Source this file, then call what the stage needs:
#   product_padding               before every legalization (placement, tree, repair)
#   product_clock_rule LAYERS     after the clock tree, on the non-leaf clock nets
#   product_clock_layers LAYERS   before each routing stage, on the same nets
#   product_m7_reserve            at the top, after the floorplan
# Padding, rule and reserve are all written to the database or the placer's settings.

# One site on each side of scan flops, clock gates and every cell with five or more
# signal pins, to leave room for their pin access
proc product_padding {} {
  set block [ord::get_db_block]
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} {
        continue
      }
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
          incr signals
        }
      }
      set name [$master getName]
      if {$signals >= 5 || [string match SDF* $name] || [string match ICG* $name]} {
        lappend masters $name
      }
    }
  }
  set_placement_padding -masters $masters -left 1 -right 1
  utl::info FLW 930 "product rule: one site of padding on [llength $masters] masters"
}

# Non-leaf clock nets get double spacing on the given layers (M5 M6 in a slice,
# M5 to M7 at the top). A net is a leaf when it drives registers or macros only, so
# nets into buffers, inverters, delay cells and clock gates all get the rule.
proc product_clock_rule {layers} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_double_space]
  if {$rule eq "NULL"} {
    set spacing {}
    foreach layer $layers {
      lappend spacing "$layer *2"
    }
    create_ndr -name clock_double_space -spacing [join $spacing " "]
    set rule [$block findNonDefaultRule clock_double_space]
  }
  set trunks 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master getType] ne "BLOCK" && ![regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]} {
        set leaf 0
      }
    }
    if {!$leaf} {
      $net setNonDefaultRule $rule
      incr trunks
    }
  }
  utl::info FLW 931 "product rule: double spacing on $trunks non-leaf clock nets"

  product_clock_layers $layers
}

# The global router's clock layers bind only its own guides. Where the router can hold
# nets to layers, the hook keeps the trunks (the nets with the rule) on the clock
# layers in detailed routing and repair too. Called again by each routing stage.
proc product_clock_layers {layers} {
  if {![info exists ::env(CLOCK_LAYERS_TCL)] || $::env(CLOCK_LAYERS_TCL) eq ""} {
    return
  }
  set trunk_nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_double_space"} {
      lappend trunk_nets [$net getName]
    }
  }
  if {![llength $trunk_nets]} {
    return
  }
  set clock_layers "[lindex $layers 0]-[lindex $layers end]"
  source $::env(CLOCK_LAYERS_TCL)
}

# One M7 track in four is kept free for chip-level wires, evenly over the die
proc product_m7_reserve {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer M7]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  set half [expr {[$layer getWidth] / 2}]
  set reserved 0
  set index 0
  foreach x [$grid getGridX] {
    if {$index % 4 == 2 && $x - $half >= [$die xMin] && $x + $half <= [$die xMax]} {
      odb::dbObstruction_create $block $layer [expr {$x - $half}] [$die yMin] \
        [expr {$x + $half}] [$die yMax]
      incr reserved
    }
    incr index
  }
  utl::info FLW 932 "product rule: $reserved M7 tracks reserved"
}
