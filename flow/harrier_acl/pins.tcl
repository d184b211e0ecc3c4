# Top pins: the packet buffer bus on its M7 columns at the south and north edges, the
# header, AXI4-Lite, clocks, resets and scan at the spine's west end, and the results at
# its east end. Runs after the tracks exist, and first reserves the product rule's M7
# tracks, which fix the bus columns.
source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common product_rules.tcl]

set block [ord::get_db_block]
product_m7_reserve

set plan [top_plan $block]
dict with plan {}

proc bus_ports {block name} {
  set ports {}
  foreach term [$block getBTerms] {
    if {[regexp "^${name}\\\[(\[0-9\]+)\\\]$" [$term getName] -> bit]} {
      lappend ports [list $bit [$term getName]]
    }
  }
  return [lmap item [lsort -integer -index 0 $ports] {lindex $item 1}]
}

# bus, bit i in and out on the same column
set inputs [bus_ports $block pkt_wr_in]
set outputs [bus_ports $block pkt_wr_out]
set bus [bus_columns $block [llength $inputs]]
foreach input $inputs output $outputs x [dict get $bus bits] {
  place_pin -pin_name $input -layer M7 -location [list $x 0] -pin_size {0.032 0.4} \
    -force_to_die_boundary
  place_pin -pin_name $output -layer M7 -location [list $x $die_height] -pin_size {0.032 0.4} \
    -force_to_die_boundary
}
utl::info FLW 944 [format "bus: %d bits on M7 from x %.3f to %.3f um" [llength $inputs] \
  [lindex [dict get $bus bits] 0] [lindex [dict get $bus bits] end]]

# Bus columns over the slices
# Left to itself, the router ran many bus wires on a free track next to another bus wire
# or a strap, which gave a third of them 62 to 70 fF against about 40 fF on their own
# columns. Over the slices every other M7 track within the bus is blocked but the column
# and the free track west of it, so each wire keeps to its own group, three tracks from
# any other. With the column alone, global route took every column for full and stopped
# (GRT-0116). The blocks are track-wide, like the product rule's, and global route counts
# M7 at its full capacity (grt_pre.tcl).
set tech [[ord::get_db] getTech]
set m7 [$tech findLayer M7]
set dbu [$tech getDbUnitsPerMicron]
set half [expr {[$m7 getWidth] / 2}]
set track_pitch [expr {round([dict get $bus group_pitch] * $dbu / 4)}]
set columns {}
foreach x [dict get $bus bits] {
  dict set columns [expr {round($x * $dbu)}] 1
  dict set columns [expr {round($x * $dbu) - $track_pitch}] 1
}
set strap_pitch [expr {round([dict get $bus unit] * [dict get $bus group_pitch] * $dbu)}]
set vdd [expr {round([dict get $bus vdd] * $dbu)}]
set low [expr {round([lindex [dict get $bus bits] 0] * $dbu) - 4 * $strap_pitch}]
set high [expr {round([lindex [dict get $bus bits] end] * $dbu) + 4 * $strap_pitch}]
set spans [list [list $strip [expr {$strip + $slice_height}]] \
  [list [expr {$die_height - $strip - $slice_height}] [expr {$die_height - $strip}]]]
set blocked 0
set index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  set strap [expr {($x - $vdd) % ($strap_pitch / 2) == 0}]
  if {$x >= $low && $x <= $high && $index % 4 != 2 && !$strap && ![dict exists $columns $x]} {
    foreach span $spans {
      lassign $span y1 y2
      odb::dbObstruction_create $block $m7 [expr {$x - $half}] [expr {round($y1 * $dbu)}] \
        [expr {$x + $half}] [expr {round($y2 * $dbu)}]
    }
    incr blocked
  }
  incr index
}
utl::info FLW 965 "bus: $blocked M7 tracks blocked over the slices beside the bus columns"

# Edge pins on M4, three tracks apart (0.144 um), placed in order from a start point
proc edge_pins {names side x y step} {
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.4 0.024} \
      -force_to_die_boundary
    set y [expr {$y + $side * $step}]
  }
}

proc port_bits {block pattern} {
  set names {}
  foreach term [$block getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [list [regsub -all {[^0-9]} [$term getName] ""] [$term getName]]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $names] {lindex $item 1}]
}

set step 0.144
set middle [expr {($spine_bottom + $spine_top) / 2}]

# west end: clk at the spine's middle, the header south of it, the rest north of it
place_pin -pin_name clk -layer M4 -location [list 0 $middle] -pin_size {0.4 0.024} \
  -force_to_die_boundary
set header [concat hdr_valid hdr_ready [port_bits $block {hdr_key\[*}]]
edge_pins $header -1 0 [expr {$middle - 2 * $step}] $step

set axi {}
foreach term [$block getBTerms] {
  if {[string match s_axi_* [$term getName]]} {
    lappend axi [$term getName]
  }
}
set north [concat rst_n aclk aresetn [lsort -dictionary $axi] scan_en \
  [port_bits $block {scan_in\[*}] [port_bits $block {scan_out\[*}]]
edge_pins $north 1 0 [expr {$middle + 2 * $step}] $step

# east end: results around the spine's middle
set results {}
foreach term [$block getBTerms] {
  if {[string match res_* [$term getName]]} {
    lappend results [$term getName]
  }
}
set results [lsort -dictionary $results]
edge_pins $results 1 $die_width [expr {$middle - [llength $results] / 2 * $step}] $step

# nothing may be left to the pin placer
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 945 "port [$term getName] has no place"
  }
}
