# Macro placement of the top. Slices 0 and 1 stand at the bottom in R0 and slices 2 and 3
# at the top in MX, so that every slice's pin edge faces the spine. The index SRAM stands
# upright at the east side of the spine's west end with its pins to the west, where the key
# builder and the decode sit. The action SRAMs stand at the east end in facing pairs
# (R0 pins west, MY pins east) around logic channels, the last one facing the result
# registers at the east edge.
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [top_plan $block]
dict with plan {}

proc last_number {name} {
  if {![regexp {([0-9]+)[^0-9]*$} $name -> number]} {
    utl::error FLW 946 "no number in the instance name $name"
  }
  return [scan $number %d]
}

set slices {}
set index_sram {}
set action_srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(TOP_SLICE_MASTER)} {
    lappend slices [list [last_number [$inst getName]] $inst]
  } elseif {$master eq $::env(TOP_SRAM_MASTER)} {
    if {[string match $::env(TOP_INDEX_PATTERN) [$inst getName]]} {
      lappend index_sram $inst
    } else {
      lappend action_srams [list [last_number [$inst getName]] $inst]
    }
  }
}
if {[llength $slices] != 4 || [llength $index_sram] != 1 || [llength $action_srams] < 1} {
  utl::error FLW 947 "expected 4 slices, 1 index SRAM and the action SRAMs, found\
 [llength $slices], [llength $index_sram] and [llength $action_srams]"
}

# slices
set top_y [expr {$spine_top}]
foreach item [lsort -integer -index 0 $slices] {
  lassign $item number inst
  set x [expr {$number % 2 == 0 ? 0.0 : $right_x}]
  set y [expr {$number < 2 ? $strip : $top_y}]
  set orient [expr {$number < 2 ? "R0" : "MX"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# index SRAM
place_macro -macro_name [[lindex $index_sram 0] getName] -exact \
  -location [list [snap_down $::env(TOP_INDEX_X) 0.054] $sram_y] -orientation R0

# Action SRAMs from the east edge westwards: the last table faces the result registers,
# and each SRAM after it stands back to back with its east neighbour or faces it across a
# logic channel, alternately
set channel $::env(TOP_ACTION_CHANNEL)
set back $::env(TOP_ACTION_BACK_GAP)
set x [expr {$die_width - $::env(TOP_EAST_MARGIN) - $sram_width}]
set orient MY
set placed {}
foreach item [lsort -integer -decreasing -index 0 $action_srams] {
  lassign $item number inst
  set x [snap_down $x 0.054]
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orient -exact
  lappend placed [list $x $orient]
  if {$orient eq "MY"} {
    set x [expr {$x - $back - $sram_width}]
    set orient R0
  } else {
    set x [expr {$x - $channel - $sram_width}]
    set orient MY
  }
}
set east_start [lindex $placed end 0]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus FIRM
  }
}

# Keep-outs: the plain channel between the left and right slices, and the gaps where two
# action SRAMs stand back to back, hold no cells
proc keep_out {block x1 y1 x2 y2} {
  set dbu [$block getDbUnitsPerMicron]
  return [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
}
keep_out $block $slice_width $strip $right_x $spine_bottom
keep_out $block $slice_width $spine_top $right_x [expr {$die_height - $strip}]
for {set k 0} {$k < [llength $placed] - 1} {incr k} {
  lassign [lindex $placed $k] east_x east_orient
  if {$east_orient eq "MY"} {
    set gap_x1 [expr {[lindex $placed $k+1 0] + $sram_width}]
    keep_out $block $gap_x1 $sram_y $east_x [expr {$sram_y + $sram_height}]
  }
}

# The strips are for the bus port buffers only, which the bus script puts there after the
# first global placement. Soft blockages keep the placer's other cells out of them and
# still let the legalizer settle the port buffers.
foreach {y1 y2} [list 0 $strip [expr {$die_height - $strip}] $die_height] {
  [keep_out $block 0 $y1 $die_width $y2] setSoft
}

utl::info FLW 948 [format "macros: slices at x 0 and %.3f, y %.2f and %.2f; index SRAM at x %.2f;\
 %d action SRAMs from x %.2f; SRAMs at y %.2f" $right_x $strip $top_y $::env(TOP_INDEX_X) \
  [llength $action_srams] $east_start $sram_y]
