# Floorplan figures of the top, shared by the floorplan, pin, macro and bus scripts.
# Rows are 0.27 um and sites 0.054 um. The slices' pins are on M5 tracks of 0.048 um,
# so a slice's x is kept on the 0.432 um grid that both share. The SRAMs' pins are on
# M4 tracks of 0.048 um, so an SRAM's y is kept on the 2.16 um grid of rows and tracks.

proc find_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  utl::error FLW 941 "no master $name is loaded"
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc top_plan {block} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set slice [find_master $::env(TOP_SLICE_MASTER)]
  set sram [find_master $::env(TOP_SRAM_MASTER)]
  dict set plan slice_width [expr {double([$slice getWidth]) / $dbu}]
  dict set plan slice_height [expr {double([$slice getHeight]) / $dbu}]
  dict set plan sram_width [expr {double([$sram getWidth]) / $dbu}]
  dict set plan sram_height [expr {double([$sram getHeight]) / $dbu}]
  dict with plan {}

  # left and right slices stand TOP_SLICE_GAP apart
  set right_x [snap_up [expr {$slice_width + $::env(TOP_SLICE_GAP)}] 0.432]
  set die_width [snap_up [expr {$right_x + $slice_width}] 0.054]

  # Strips of rows along the south and north edges hold the bus port buffers. The
  # spine holds the upright SRAMs with a band above and below them for the bus ranks,
  # their drivers and the wires around the SRAMs.
  set strip [snap_up $::env(TOP_STRIP) 0.27]
  set spine_height [snap_up [expr {$sram_height + 2 * $::env(TOP_SPINE_BAND)}] 0.27]
  set spine_bottom [expr {$strip + $slice_height}]
  set spine_top [expr {$spine_bottom + $spine_height}]
  set die_height [expr {$spine_top + $slice_height + $strip}]
  set sram_y [snap_down [expr {($spine_bottom + $spine_top - $sram_height) / 2}] 2.16]

  foreach name {right_x die_width strip spine_height spine_bottom spine_top die_height sram_y} {
    dict set plan $name [set $name]
  }
  return $plan
}

# M7 columns of the packet buffer bus and of the top's M7 straps. The product rule keeps
# one track in four free for chip-level wires, so the die's M7 falls into groups of three
# free tracks between reserved ones. A bus bit or a strap takes the middle track of a
# group, two tracks from the reserved wires on either side and four from its neighbours.
# Groups repeat in units of TOP_BUS_UNIT: VDD in the first group, VSS in the middle one,
# and a bus bit on every second group in between, over the units in the middle of the die.
# Returns x in microns of every bus bit (bit 0 first), and the first VDD column.
proc bus_columns {block bits} {
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set layer [$tech findLayer M7]
  set die [$block getDieArea]

  # reserved phase from the product rule's blockages
  set grid [$block findTrackGrid $layer]
  set tracks [$grid getGridX]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set reserved {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
      lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {[llength $reserved] == 0} {
    utl::error FLW 942 "no reserved M7 tracks: run the product rule first"
  }
  set phase [expr {(([lindex $reserved 0] - [lindex $tracks 0]) / $pitch + 2) % 4}]

  # middle tracks of the groups
  set middles {}
  set index 0
  foreach x $tracks {
    if {$index % 4 == $phase && $x - $pitch >= [$die xMin] && $x + $pitch <= [$die xMax]} {
      lappend middles $x
    }
    incr index
  }

  set unit $::env(TOP_BUS_UNIT)
  set per_unit [llength [lsearch -all [bus_unit_slots $unit] bit]]
  set units [expr {[llength $middles] / $unit}]
  set needed [expr {int(ceil(double($bits) / $per_unit))}]
  if {$needed > $units} {
    utl::error FLW 943 "$bits bus bits need $needed units of $unit groups, the die has $units"
  }
  set first_unit [expr {($units - $needed) / 2}]

  set columns {}
  set slots [bus_unit_slots $unit]
  for {set group [expr {$first_unit * $unit}]} {[llength $columns] < $bits} {incr group} {
    if {[lindex $slots [expr {$group % $unit}]] eq "bit"} {
      lappend columns [expr {double([lindex $middles $group]) / $dbu}]
    }
  }
  return [dict create bits $columns vdd [expr {double([lindex $middles 0]) / $dbu}] \
    group_pitch [expr {4.0 * $pitch / $dbu}] unit $unit phase $phase]
}

# what each group of a unit holds: VDD, VSS, a bus bit or nothing
proc bus_unit_slots {unit} {
  set slots {}
  for {set position 0} {$position < $unit} {incr position} {
    if {$position == 0} {
      lappend slots vdd
    } elseif {$position == $unit / 2} {
      lappend slots vss
    } elseif {$position % 2 == 1} {
      lappend slots bit
    } else {
      lappend slots free
    }
  }
  return $slots
}
