# Global route hook: product-rule padding, and the layer adjustments. The stock 25% on
# every layer overflows the channel mouths, where each SRAM's 520 pins escape on M4
# beside about 480 signals that run down the channel. Only M2 and M3 serve pin access,
# so the upper layers keep a small reserve.
source [file join [file dirname [info script]] .. common product_rules.tcl]
product_padding
product_clock_layers {M5 M6}
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5-M6 0.0

# Pin-access band: the layers beside the M5 pins are closed along the north edge, so
# that only the port wires come up through it, straight on their M5 tracks. The
# closures leave the M6 straps free.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set band_bottom [expr {[$die yMax] - int(round($::env(ACL_PIN_BAND) * $dbu))}]
foreach layer_name {M3 M4 M6} {
  set layer [$tech findLayer $layer_name]
  set spacing [$layer getSpacing]
  set free [list [list $band_bottom [$die yMax]]]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer || [$box yMax] <= $band_bottom} {
          continue
        }
        set low [expr {[$box yMin] - $spacing}]
        set high [expr {[$box yMax] + $spacing}]
        set pieces {}
        foreach span $free {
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
        set free $pieces
      }
    }
  }
  foreach span $free {
    lassign $span y1 y2
    odb::dbObstruction_create $block $layer [$die xMin] $y1 [$die xMax] $y2
  }
  utl::info FLW 905 "pin-access band closed on $layer_name in [llength $free] pieces"
}
