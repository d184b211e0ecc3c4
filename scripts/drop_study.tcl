# Study of the top's static drop: where the drop of the routed top arises, and what a
# change of its upper grid would gain. The open timer's drop analysis is set up as
# sign-off's ir check describes its reading of a layout: the kit's resistances a square,
# each slice at its recorded power on its supply pins, the block's supply pins taken as
# plain wires and the configuration's feed points as the only sources. The study changes
# nothing in the layout and judges nothing: it is no check, and its figures are no
# sign-off figures. Settings: LEF_FILES, LIB_FILES, DEF_FILE, SDC_FILE, CONFIG (the top's
# sign-off configuration: feed points and the slices' power), NET, VOLTS, STRAP_WIDTH
# (um, the M9 straps' width, the feed points' side), RESULT_FILE, and the variant:
#   STUDY_SCALE   pairs of layer and factor on its resistance (M6 0.01: nearly none)
#   STUDY_WIDEN   pairs of M8 or M9 and a strap width in um (a parallel shape adds width)
#   STUDY_FILL    1: an M7 strap on every strap track over the slices, signal wires or
#                 not, with the grid's vias (slice_straps.tcl with no wire counted)
#   STUDY_SPLIT   N: the slice abstract's M6 supply pin shapes cut into N pieces each
#                 (the same metal), in a copy of the LEF written beside the result

proc fail {text} {
  puts "FAIL: $text"
  exit 1
}
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# the LEF with each M6 rectangle of the VDD and VSS pins cut into pieces along x
proc split_pins {lef pieces out} {
  set channel [open $lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set pin ""
  set layer ""
  set cut 0
  set result {}
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set pin ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    }
    if {$pin in {VDD VSS} && $layer eq "M6"
        && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      set step [expr {($x2 - $x1) / $pieces}]
      for {set i 0} {$i < $pieces} {incr i} {
        set a [expr {$x1 + $i * $step}]
        set b [expr {$i == $pieces - 1 ? $x2 : $x1 + ($i + 1) * $step}]
        lappend result [format "%sRECT %.4f %s %.4f %s ;" $indent $a $y1 $b $y2]
      }
      incr cut
      continue
    }
    lappend result $line
  }
  if {$cut == 0} {
    fail "no M6 supply pin shape in $lef"
  }
  set channel [open $out w]
  puts $channel [join $result "\n"]
  close $channel
  puts "INFO: $cut M6 supply pin shapes of $lef cut into $pieces pieces each ($out)"
  return $out
}

foreach name {LEF_FILES LIB_FILES DEF_FILE SDC_FILE CONFIG NET VOLTS STRAP_WIDTH RESULT_FILE} {
  if {![info exists ::env($name)]} {
    fail "no setting $name"
  }
}

# the configuration's feed points of the net and the slices' power
set channel [open $::env(CONFIG)]
set config [read $channel]
close $channel
if {![regexp -line "^sources\\.$::env(NET) = (.*)\$" $config -> points]} {
  fail "no sources.$::env(NET) in $::env(CONFIG)"
}
set feeds {}
foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
  lappend feeds $x $y
}
if {[llength $feeds] == 0} {
  fail "no M9 feed point in sources.$::env(NET)"
}
if {![regexp -line {^macro_mw\.acl_slice = ([0-9.]+)} $config -> slice_mw]} {
  fail "no macro_mw.acl_slice in $::env(CONFIG)"
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set split [setting STUDY_SPLIT 1]
foreach lef $::env(LEF_FILES) {
  if {$split > 1 && [file tail $lef] eq "acl_slice.lef"} {
    set lef [split_pins $lef $split [file rootname $::env(RESULT_FILE)].lef]
  }
  read_lef $lef
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# resistances a square and a cut: the kit's, as sign-off's analysis of run straps2 read them
set scale [setting STUDY_SCALE {}]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3
                      M9 0.401 V9 6.3 Pad 0.401} {
  if {[dict exists $scale $layer]} {
    set ohms [expr {$ohms * [dict get $scale $layer]}]
  }
  set found [$tech findLayer $layer]
  if {$found eq "NULL"} {
    fail "no layer $layer"
  }
  $found setResistance $ohms
}

# every strap track over the slices filled: the ECO's procedures, with no wire counted
# and the strap tracks taken from the grid's M7 straps (the DEF keeps no closures)
if {[setting STUDY_FILL 0]} {
  set flow [file normalize [file join [file dirname [info script]] .. flow harrier_acl]]
  set channel [open [file join $flow slice_straps.tcl]]
  set text [read $channel]
  close $channel
  if {![regsub {\nslice_straps\s*$} $text "\n" text]} {
    fail "slice_straps.tcl does not end with its call"
  }
  namespace eval ::study {}
  set ::study::flow $flow
  uplevel #0 [string map [list {[file dirname [info script]]} {$::study::flow}] $text]
  foreach {name value} {TOP_STRAP_CLEARANCE 0.3 TOP_SLICE_MASTER acl_slice
                        TOP_STRAP_VIA_M6_M7 via6_7_32_288_4_1_78_78
                        TOP_STRAP_VIA_M7_M8 via7_8_32_1600_21_1_78_78} {
    if {![info exists ::env($name)]} {
      set ::env($name) $value
    }
  }
  set centres {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M7"} {
        lappend centres [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      }
    }
  }
  set centres [lsort -integer -unique $centres]
  if {[llength $centres] < 2} {
    fail "no VDD straps on M7"
  }
  set ::study::first [lindex $centres 0]
  set ::study::pitch [expr {[lindex $centres 1] - [lindex $centres 0]}]
  proc ::bus_columns {block bits} {
    set dbu [$block getDbUnitsPerMicron]
    return [dict create bits {} vdd [expr {double($::study::first) / $dbu}] unit 1 \
      group_pitch [expr {double($::study::pitch) / $dbu}]]
  }
  proc ::straps_occupied {block clearance tracks} {
    return {}
  }
  proc ::straps_mend_ends {block occupied} {
  }
  puts [format "INFO: strap tracks every %.3f um from %.3f um" \
    [expr {double($::study::pitch) / $dbu}] [expr {double($::study::first) / $dbu}]]
  slice_straps
}

# wider M8 or M9 straps
foreach {name width} [setting STUDY_WIDEN {}] {
  set layer [$tech findLayer $name]
  set width [expr {round($width * $dbu)}]
  set added 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set boxes {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $layer} {
          lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$name eq "M8"} {
        set centre [expr {($y1 + $y2) / 2}]
        odb::dbSBox_create $swire $layer $x1 [expr {$centre - $width / 2}] $x2 \
          [expr {$centre + $width / 2}] STRIPE
      } else {
        set centre [expr {($x1 + $x2) / 2}]
        odb::dbSBox_create $swire $layer [expr {$centre - $width / 2}] $y1 \
          [expr {$centre + $width / 2}] $y2 STRIPE
      }
      incr added
    }
  }
  puts "INFO: $added $name straps widened to [expr {double($width) / $dbu}] um"
}

# STUDY_EXTRACT=1: the bus wires' capacitance from the kit's extraction rules (RCX_RULES)
# with the grid as varied, in place of the drop; wider M8 and M9 straps load the bus
if {[setting STUDY_EXTRACT 0]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(RESULT_FILE)].spef
  write_spef $spef
  # total capacitance of each bus wire net from the SPEF, in its unit (pF here)
  set channel [open $spef]
  set names {}
  set unit ""
  set count 0
  set sum 0.0
  set most {0 none}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF} $line]} {
      set unit 1000.0
    } elseif {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set names $index $name
    } elseif {[regexp {^\*D_NET \*(\d+) (\S+)} $line -> index farads]} {
      set name [dict get $names $index]
      if {![regexp {^bus_(in|out)_wire_[0-9]+$} $name]} {
        continue
      }
      if {$unit eq ""} {
        fail "no capacitance unit of 1 PF in $spef"
      }
      set femto [expr {$farads * $unit}]
      if {$femto > [lindex $most 0]} {
        set most [list $femto $name]
      }
      set sum [expr {$sum + $femto}]
      incr count
    }
  }
  close $channel
  file delete $spef
  if {$count == 0} {
    fail "no bus wire net"
  }
  set result [open $::env(RESULT_FILE) w]
  puts $result [format "bus wires %d: mean %.2f fF, most %.2f fF on %s" $count \
    [expr {$sum / $count}] [lindex $most 0] [lindex $most 1]]
  close $result
  puts "INFO: bus wires extracted"
  exit 0
}

# each slice at its recorded power
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acl_slice"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_mw / 1000.0}]
    incr slices
  }
}
if {$slices != 4} {
  fail "$slices slice instances, not 4"
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $::env(VOLTS)
  } elseif {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# the supply pins become plain wires, and the feed points the only pins
set net [$block findNet $::env(NET)]
set swire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] \
        [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  fail "no supply port on $::env(NET)"
}
set pin [odb::dbBPin_create $port]
set m9 [$tech findLayer M9]
set half [expr {round($::env(STRAP_WIDTH) * $dbu / 2)}]
foreach {x y} $feeds {
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] \
    [expr {$y + $half}]
}
$pin setPlacementStatus FIRM

set voltages [file rootname $::env(RESULT_FILE)].voltage.csv
analyze_power_grid -net $::env(NET) -voltage_file $voltages

# worst drop, at the slices' terminals and over all
set supply [expr {[$net getSigType] eq "POWER"}]
set channel [open $voltages]
gets $channel
set worst {0 none}
set terminals {}
while {[gets $channel line] >= 0} {
  set fields [split $line ,]
  set volts [lindex $fields end]
  if {![string is double -strict $volts]} {
    fail "unparsed line in $voltages: $line"
  }
  set drop [expr {1000.0 * ($supply ? $::env(VOLTS) - $volts : $volts)}]
  set inst [lindex $fields 0]
  if {$drop > [lindex $worst 0]} {
    set worst [list $drop $inst]
  }
  if {[string match u_slice* $inst]} {
    dict set terminals $inst $drop
  }
}
close $channel
if {[dict size $terminals] != 4} {
  fail "[dict size $terminals] slice terminals in $voltages"
}
set result [open $::env(RESULT_FILE) w]
lassign $worst drop inst
puts $result [format "worst %s %.2f mV %.3f%% at %s" $::env(NET) $drop \
  [expr {$drop / 10.0 / $::env(VOLTS)}] $inst]
dict for {inst drop} $terminals {
  puts $result [format "slice %s %.2f mV" $inst $drop]
}
close $result
puts [format "INFO: %s worst drop %.2f mV at %s" $::env(NET) [lindex $worst 0] [lindex $worst 1]]
