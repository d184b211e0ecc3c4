# Slice pins: every signal port on the north edge, facing the top's spine, with the
# clock in the middle of that edge where the top's trunk arrives
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

set signals {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && [$term getName] ne "clk"} {
    lappend signals [$term getName]
  }
}
set_io_pin_constraint -pin_names $signals -region top:*
place_pin -pin_name clk -layer M5 -location [list [expr {$width / 2}] $height] -force_to_die_boundary
