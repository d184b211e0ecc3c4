# SRAM placement of the slice. Entry e stands in column e / rows, row e % rows,
# counted from the south-west corner. Columns pair up around logic channels: the left
# column of a pair is mirrored (MY) and the right one is R0, so both pin edges face
# the channel. Neighbouring pairs meet back to back across plain channels.
source [file join [file dirname [info script]] arrangement.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [slice_arrangement $block]
dict with plan {}

set die [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set plain $::env(ACL_PLAIN_CHANNEL)
set channel [expr {($width - $columns * $sram_width - ($channels - 1) * $plain) / $channels}]
set pair_step [expr {2 * $sram_width + $channel + $plain}]

proc snap {value} {
  expr {floor($value / 0.054 + 1e-6) * 0.054}
}

# column positions: x and orientation
set column_x {}
set column_orient {}
for {set column 0} {$column < $columns} {incr column} {
  set pair_x [expr {($column / 2) * $pair_step}]
  if {$column % 2 == 0} {
    lappend column_x [snap $pair_x]
    lappend column_orient MY
  } else {
    lappend column_x [snap [expr {$pair_x + 2 * $sram_width + $channel - $sram_width}]]
    lappend column_orient R0
  }
}

# entry SRAMs
set number 0
foreach inst $entries {
  set column [expr {$number / $rows}]
  set row [expr {$number % $rows}]
  place_macro -macro_name [$inst getName] -exact \
    -location [list [lindex $column_x $column] [expr {$row * $sram_pitch}]] \
    -orientation [lindex $column_orient $column]
  incr number
}

# Metadata SRAMs stand in the band on top of the columns nearest the middle, turned
# like the column below, so that their pins face the two middle channel mouths where
# the tree is placed
set middle [expr {$columns / 2}]
set order {}
for {set step 0} {[llength $order] < [llength $metas]} {incr step} {
  foreach column [list [expr {$middle - 1 - $step}] [expr {$middle + $step}]] {
    if {$column >= 0 && $column < $columns && [llength $order] < [llength $metas]} {
      lappend order $column
    }
  }
}
foreach inst $metas column $order {
  place_macro -macro_name [$inst getName] -exact \
    -location [list [lindex $column_x $column] [expr {$rows * $sram_pitch}]] \
    -orientation [lindex $column_orient $column]
}

foreach inst [concat $entries $metas] {
  $inst setPlacementStatus FIRM
}

# Keep-outs: every gap narrower than a tapped row between two SRAMs, or between an
# SRAM and the core edge, is blocked, so the plain channels and the slivers between
# stacked SRAMs hold no cells
set narrow [expr {int(14.0 * $dbu)}]
set blockages 0
proc block_gap {block x1 y1 x2 y2} {
  if {$x2 > $x1 && $y2 > $y1} {
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
    return 1
  }
  return 0
}
set macro_boxes [lmap inst [concat $entries $metas] {$inst getBBox}]
set count [llength $macro_boxes]
for {set i 0} {$i < $count} {incr i} {
  set a [lindex $macro_boxes $i]
  # towards the core edges
  if {[$a xMin] - [$die xMin] > 0 && [$a xMin] - [$die xMin] < $narrow} {
    incr blockages [block_gap $block [$die xMin] [$a yMin] [$a xMin] [$a yMax]]
  }
  if {[$die xMax] - [$a xMax] > 0 && [$die xMax] - [$a xMax] < $narrow} {
    incr blockages [block_gap $block [$a xMax] [$a yMin] [$die xMax] [$a yMax]]
  }
  if {[$a yMin] - [$die yMin] > 0 && [$a yMin] - [$die yMin] < $narrow} {
    incr blockages [block_gap $block [$a xMin] [$die yMin] [$a xMax] [$a yMin]]
  }
  for {set j 0} {$j < $count} {incr j} {
    set b [lindex $macro_boxes $j]
    if {$i == $j} {
      continue
    }
    set y1 [expr {max([$a yMin], [$b yMin])}]
    set y2 [expr {min([$a yMax], [$b yMax])}]
    set gap [expr {[$b xMin] - [$a xMax]}]
    if {$y2 > $y1 && $gap > 0 && $gap < $narrow} {
      incr blockages [block_gap $block [$a xMax] $y1 [$b xMin] $y2]
    }
    set x1 [expr {max([$a xMin], [$b xMin])}]
    set x2 [expr {min([$a xMax], [$b xMax])}]
    set gap [expr {[$b yMin] - [$a yMax]}]
    if {$x2 > $x1 && $gap > 0 && $gap < $narrow} {
      incr blockages [block_gap $block $x1 [$a yMax] $x2 [$b yMin]]
    }
  }
}

utl::info FLW 903 [format "placed %d entry and %d metadata SRAMs, channels %.2f um,\
 %d placement blockages in narrow gaps" [llength $entries] [llength $metas] $channel $blockages]

# Under the north edge the rows are taken out: the port wires come down through the
# pin-access band and fan out below it, clear of the cells' own pin access
set band_bottom [expr {[$die yMax] - int(round($::env(ACL_PIN_FANOUT) * $dbu))}]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $band_bottom} {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 904 [format "no cells within %.2f um of the north edge, %d rows removed" \
  $::env(ACL_PIN_FANOUT) $removed]
