# SRAM arrangement of the slice, found by query on the netlist.
# slice_arrangement returns a dict: entries and metas (lists of instances by
# number), rows, columns, channels, sram_width, sram_height, sram_pitch (um).

proc slice_arrangement {block} {
  set dbu [$block getDbUnitsPerMicron]
  set entries {}
  set metas {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
      continue
    }
    if {[regexp {g_entry\\?\[(\d+)\\?\]} [$inst getName] -> number]} {
      lappend entries [list $number $inst]
      set sram $master
    } elseif {[regexp {g_meta\\?\[(\d+)\\?\]} [$inst getName] -> number]} {
      lappend metas [list $number $inst]
    }
  }
  if {![llength $entries]} {
    utl::error FLW 901 "no entry SRAM (g_entry\[N\]) found in the netlist"
  }
  set entries [lmap item [lsort -integer -index 0 $entries] {lindex $item 1}]
  set metas [lmap item [lsort -integer -index 0 $metas] {lindex $item 1}]

  # as in acl_pkg: four rows up to 24 entries, else five
  set count [llength $entries]
  set rows [expr {$count <= 24 ? 4 : 5}]
  set columns [expr {($count + $rows - 1) / $rows}]
  set channels [expr {($columns + 1) / 2}]

  # SRAMs stack at whole steps of 2.16 um, the common pitch of the 0.27 um rows
  # and the 48 nm M4 tracks, so that every pin stays on a track
  set sram_width [expr {double([$sram getWidth]) / $dbu}]
  set sram_height [expr {double([$sram getHeight]) / $dbu}]
  set sram_pitch [expr {ceil($sram_height / 2.16) * 2.16}]

  dict create entries $entries metas $metas rows $rows columns $columns \
    channels $channels sram_width $sram_width sram_height $sram_height sram_pitch $sram_pitch
}
