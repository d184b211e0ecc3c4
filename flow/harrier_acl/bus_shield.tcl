# Before detailed routing: over the slices and the gap between them, M7 carries only the
# bus wires and the straps, each on the middle track of its group. The tracks beside every
# middle track are closed there, so that each wire keeps a free track on either side and
# no neighbour can couple into it. A spacing rule on the bus nets did the same, but global
# routing then counted three tracks for each bus wire and overflowed over 42% of the die;
# with the closures in place before global routing, gcells of 0.57 um over the slices
# kept one or two tracks and 18% of the die overflowed.
source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set layer [$tech findLayer M7]
set half [expr {[$layer getWidth] / 2}]
set bus [bus_columns $block 1]
set phase [dict get $bus phase]
set tracks [[$block findTrackGrid $layer] getGridX]

# one span for each row of slices, the gap between them included
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TOP_SLICE_MASTER)} {
    continue
  }
  set box [$inst getBBox]
  set key [list [$box yMin] [$box yMax]]
  if {[dict exists $rows $key]} {
    lassign [dict get $rows $key] x1 x2
    dict set rows $key [list [expr {min($x1, [$box xMin])}] [expr {max($x2, [$box xMax])}]]
  } else {
    dict set rows $key [list [$box xMin] [$box xMax]]
  }
}

set closed 0
dict for {span xs} $rows {
  lassign $span y1 y2
  lassign $xs x1 x2
  set index 0
  foreach x $tracks {
    set position [expr {($index - $phase + 4) % 4}]
    if {($position == 1 || $position == 3) && $x - $half >= $x1 && $x + $half <= $x2} {
      odb::dbObstruction_create $block $layer [expr {$x - $half}] $y1 [expr {$x + $half}] $y2
      incr closed
    }
    incr index
  }
}
utl::info FLW 939 "bus columns: $closed M7 tracks beside the middle tracks closed over the slices"
