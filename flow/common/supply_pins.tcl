# Power-grid hook: the supply nets keep pins only on SUPPLY_PIN_LAYER (M6 in a slice),
# where the level above joins them. The grid builder also makes pin shapes of the rail
# and strap ends on the core edge, which would invite wires from the side.
set block [ord::get_db_block]
set layer_name $::env(SUPPLY_PIN_LAYER)
set layer [[[ord::get_db] getTech] findLayer $layer_name]
set kept 0
set removed 0
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        incr removed
      }
    }
    odb::dbBPin_destroy $pin
  }
  foreach shape $shapes {
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $layer {*}$shape
    $pin setPlacementStatus FIRM
    incr kept
  }
}
if {!$kept} {
  utl::error FLW 940 "no supply pin shape on $layer_name"
}
utl::info FLW 941 "supply pins: $kept shapes kept on $layer_name, $removed on other layers removed"
