# Supply pins on the M9 straps only. The grid generator also puts into the pins the ends
# of the rails and the lower straps at the die edge, and the chip would take those for
# places to join the supplies.
set tech [[ord::get_db] getTech]
set top [$tech findLayer M9]
set dropped 0
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    continue
  }
  set keep {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $top} {
        lappend keep [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        incr dropped
      }
    }
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $term]
  foreach rect $keep {
    odb::dbBox_create $pin $top {*}$rect
  }
  $pin setPlacementStatus FIRM
}
utl::info FLW 964 "supply pins: kept on M9, $dropped shapes on lower layers dropped"
