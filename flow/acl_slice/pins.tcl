# Slice pins: every signal port on the north edge, facing the top's spine, with the
# clock in the middle of that edge where the top's trunk arrives
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# The lookup inputs stand in the middle 100 um, beside the clock. Their input
# registers then sit at the middle of the band, from where the key and write data
# fan out to all four channels over the shortest wires.
set middle {}
set signals {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND} || $name eq "clk"} {
    continue
  }
  if {[regexp {^(lk_valid|lk_key|lk_bucket|ta_valid|ta_write)} $name]} {
    lappend middle $name
  } else {
    lappend signals $name
  }
}
set_io_pin_constraint -pin_names $signals -region top:*
set_io_pin_constraint -pin_names $middle \
  -region [format "top:%.3f-%.3f" [expr {$width / 2 - 50}] [expr {$width / 2 + 50}]]
place_pin -pin_name clk -layer M5 -location [list [expr {$width / 2}] $height] -force_to_die_boundary
