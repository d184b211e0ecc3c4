# Die outline of the top, from the slice abstract and the SRAM height.
# The four slices sit two by two with their pin edges towards the spine, so the die is
# two slices wide and two slices, the spine and the two bus strips high.
source [file join [file dirname [info script]] plan.tcl]

set plan [top_plan [ord::get_db_block]]
dict with plan {}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)

utl::info FLW 940 [format "top: slices %.3f x %.3f um, %.3f um apart; spine %.2f um\
 (SRAM %.2f um and two bands of %.2f um); bus strips %.2f um; die %.3f x %.3f um" \
  $slice_width $slice_height [expr {$right_x - $slice_width}] $spine_height $sram_height \
  [expr {($spine_height - $sram_height) / 2}] $strip $die_width $die_height]
