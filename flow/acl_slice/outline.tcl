# Slice outline, derived from the SRAMs that the netlist holds.
# The core is sized for the utilization after growth and made as flat as the aspect
# limit allows, because the top's bus crosses the slice height without buffers.
source [file join [file dirname [info script]] arrangement.tcl]

# The stock floorplan step sizes cells without the flow's cell list, so it is set here
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [slice_arrangement $block]
dict with plan {}

# macro and cell area of the synthesized netlist
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core area for the target utilization, with the cells grown by scan flops,
# hold buffers and repair
set utilization [expr {$::env(ACL_UTILIZATION) / 100.0}]
set core_area [expr {($macro_area + $::env(ACL_CELL_GROWTH) * $cell_area) / $utilization}]

# Height at the aspect ratio, but never less than the SRAM stack and the band.
# Rows are 0.27 um and sites 0.054 um.
set array_height [expr {$rows * $sram_pitch}]
set height [expr {sqrt($core_area / $::env(ACL_ASPECT))}]
set height [expr {max($height, $array_height + $::env(ACL_BAND_MIN))}]
set height [expr {ceil($height / 0.27) * 0.27}]
set width [expr {ceil($core_area / $height / 0.054) * 0.054}]

# Channels take what the columns and the plain channels leave
set plain $::env(ACL_PLAIN_CHANNEL)
set columns_width [expr {$columns * $sram_width + ($channels - 1) * $plain}]
set least_width [expr {$columns_width + $channels * $::env(ACL_CHANNEL_MIN)}]
set width [expr {max($width, ceil($least_width / 0.054) * 0.054)}]
set channel [expr {($width - $columns_width) / $channels}]

if {$width > 1.2 * $height || $height > 1.2 * $width} {
  utl::error FLW 902 [format "outline %.2f x %.2f um is beyond 1.2:1" $width $height]
}
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)

utl::info FLW 900 [format "slice: %d entry and %d metadata SRAMs in %d columns of %d,\
 outline %.2f x %.2f um (%.3f:1), channels %.2f um, plain channels %.2f um, band %.2f um,\
 SRAMs %.0f um2, cells %.0f um2 before growth, utilization %.1f%% planned" \
  [llength $entries] [llength $metas] $columns $rows $width $height [expr {$width / $height}] \
  $channel $plain [expr {$height - $array_height}] $macro_area $cell_area \
  [expr {100.0 * ($macro_area + $::env(ACL_CELL_GROWTH) * $cell_area) / $width / $height}]]
