# Flat timing of the top with its hardened blocks, and the clock arrival at every
# register of one clock across both levels. Settings: LEF_FILES, LIB_FILES_SS,
# LIB_FILES_FF, TOP, TOP_NETLIST, TOP_SPEF, BLOCK_NETLIST, BLOCK_SPEF, BLOCK_MASTER,
# BLOCK_CLOCK_PIN, SDC_FILE, CLOCK, MACRO_CELLS (patterns of the SRAMs' cells), SKEW_MAX_PS,
# INSERTION_MAX_PS, REPORT_DIR.

set failures 0
proc pass {text} { puts "PASS: $text" }
proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}
proc note {text} { puts "INFO: $text" }
proc finish {} {
  global failures
  if {$failures} {
    puts "flat_timing: FAIL ($failures)"
    exit 1
  }
  puts "flat_timing: PASS"
  exit 0
}

# A missing top parasitics file fails the check, but the figures are still given, with
# the top's wires left ideal.
set missing {}
foreach name {TOP_NETLIST TOP_SPEF BLOCK_NETLIST BLOCK_SPEF SDC_FILE} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "no $name ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
    lappend missing $name
  }
}
if {[llength $missing] > [expr {"TOP_SPEF" in $missing}]} {
  finish
}
set ::env(TOP_SPEF) [expr {"TOP_SPEF" in $missing ? "" : $::env(TOP_SPEF)}]
file mkdir $::env(REPORT_DIR)

# corners and views
define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(LIB_FILES_$corner) {
    read_liberty -corner $corner $lib
  }
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# both netlists, linked with their hierarchy, which read_spef -path needs
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(BLOCK_NETLIST)
link_design -hier $::env(TOP)
set block [ord::get_db_block]
note "[llength [$block getInsts]] instances after linking"

# The block's parasitics are read once for each of its instances, at both corners.
# The instances are found from the top's netlist, in which they are the only cells of
# the block's master.
set copies {}
set channel [open $::env(TOP_NETLIST)]
while {[gets $channel line] >= 0} {
  if {[regexp "^\\s*$::env(BLOCK_MASTER)\\s+(\\S+)\\s*\\(" $line -> name]} {
    lappend copies $name
  }
}
close $channel
if {![llength $copies]} {
  fail "no instance of $::env(BLOCK_MASTER) in $::env(TOP_NETLIST)"
  finish
}
note "[llength $copies] copies of $::env(BLOCK_MASTER): $copies"
foreach corner {SS FF} {
  if {$::env(TOP_SPEF) ne ""} {
    read_spef -corner $corner $::env(TOP_SPEF)
  }
  foreach copy $copies {
    read_spef -corner $corner -path $copy $::env(BLOCK_SPEF)
  }
}

report_parasitic_annotation -report_unannotated > $::env(REPORT_DIR)/annotation.txt
set channel [open $::env(REPORT_DIR)/annotation.txt]
foreach line [split [read $channel] "\n"] {
  if {[string match Found* $line]} {
    note "parasitics: $line"
  }
}
close $channel

# The port budgets stand against the register of the top nearest the mean clock arrival
# at the top's own registers, as in the top's sign-off, where the blocks are views and
# their registers are not seen. Linked flat, the blocks' registers would join that mean
# and a block register would become the reference. So the constraints are read from a
# copy in which each at_mean_arrival call gives way to flat_reference, which takes the
# same mean (midway between early and late, at each corner, over the rising-edge
# registers, clock gates and macros left out) over the registers outside the blocks.
proc flat_reference {name} {
  global copies
  foreach other [all_clocks] {
    if {![$other is_virtual]} { set_propagated_clock $other }
  }
  set clock [lindex [get_clocks $name] 0]
  set head "([get_name $clock] ^) r "
  set found {}
  set unread 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set label [get_full_name $pin]
    if {[lsearch -exact $copies [lindex [split $label /] 0]] >= 0} continue
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    foreach scene [sta::scenes] {
      with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        incr unread
        continue
      }
      dict set found $label [$scene name] [expr {($early + $late) / 2}]
    }
  }
  if {$unread} {
    fail "flat_reference $name: no arrival read at $unread register clock pins of the top"
  }
  if {![dict size $found]} {
    fail "flat_reference $name: no register of the top outside the blocks"
    return [list -clock $name]
  }
  set means {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set times [lmap {label corners} $found { dict get $corners $corner }]
    dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set ranked {}
  dict for {label corners} $found {
    set off 0
    dict for {corner time} $corners {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off $label]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label
  note [format "port budgets of %s against %s, %.1f ps from the mean of %d registers of the top (%s)" \
    $name $label $off [dict size $found] \
    [join [lmap {corner mean} $means { format "%s %.1f ps" $corner $mean }] ", "]]
  return [list -clock $name -reference_pin [get_pins $label]]
}

# Constraints of the top, with the tree built. The SRAMs have a typical view only: the
# top's constraints derate the top's own SRAMs' delays and checks, and the block's SRAMs
# get the same derates here, as the block's own constraints give them.
set channel [open $::env(SDC_FILE)]
set text [read $channel]
close $channel
set calls [regsub -all {\[at_mean_arrival } $text {[flat_reference } text]
if {!$calls} {
  fail "no at_mean_arrival call in $::env(SDC_FILE): the port budgets have no reference to move to the top's registers"
  finish
}
note "$calls port budget references moved to the top's registers"
set flat_sdc $::env(REPORT_DIR)/flat.sdc
set channel [open $flat_sdc w]
puts -nonewline $channel $text
close $channel
set ::clock_tree_built 1
read_sdc $flat_sdc
set sram [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram
set_timing_derate -early -cell_check 1.10 $sram
set_timing_derate -late -cell_check 1.10 $sram
set_propagated_clock [all_clocks]

# slack at each corner
foreach scene [sta::scenes] {
  set corner [$scene name]
  set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
  set text [format "flat %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $corner $setup_wns $setup_tns $hold_wns $hold_tns]
  if {$setup_wns >= 0 && $hold_wns >= 0} { pass $text } else { fail $text }
  puts [format "figure flat_%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
    $corner $setup_wns $setup_tns $hold_wns $hold_tns]
  report_checks -path_delay max -scenes $corner -group_path_count 20 -format end \
    > $::env(REPORT_DIR)/setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -format end \
    > $::env(REPORT_DIR)/hold_$corner.txt
  report_checks -path_delay max -scenes $corner -digits 1 -fields {fanout cap slew} \
    >> $::env(REPORT_DIR)/setup_$corner.txt
}

# Clock arrival at each register of the clock, late, derated, from the clock port at
# time zero. Flops and macros are listed apart, and both are judged. Clock gates are
# no registers here, so a cell whose output carries a clock is left out.
set clock [get_clocks $::env(CLOCK)]
set pins [all_registers -clock $clock -clock_pins]
if {![llength $pins]} {
  fail "no register of $::env(CLOCK)"
  finish
}
set head "([get_name $clock] ^) r "
foreach scene [sta::scenes] {
  set corner [$scene name]
  set arrivals($corner,flops) {}
  set arrivals($corner,macros) {}
  set arrivals($corner,all) {}
  set unread 0
  set listing [open $::env(REPORT_DIR)/arrival_$corner.txt w]
  foreach pin $pins {
    set outputs [get_pins -of_objects [$pin instance] -filter "direction == output"]
    if {1 in [lmap out $outputs { sta::is_clock $out }]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
      incr unread
      continue
    }
    set kind flops
    foreach pattern $::env(MACRO_CELLS) {
      if {[string match $pattern [get_property [$pin instance] ref_name]]} {
        set kind macros
      }
    }
    lappend arrivals($corner,$kind) [list $late [get_full_name $pin]]
    lappend arrivals($corner,all) [list $late [get_full_name $pin]]
    puts $listing "[format %.3f $late] [get_full_name $pin]"
  }
  close $listing
  if {$unread} {
    fail "$corner: no arrival of $::env(CLOCK) read at $unread of [llength $pins] register clock pins"
  }
}

foreach scene [sta::scenes] {
  set corner [$scene name]
  foreach kind {flops macros all} {
    set values [lsort -real -index 0 $arrivals($corner,$kind)]
    if {![llength $values]} {
      if {$kind ne "macros"} {
        fail "$corner: no $kind clock pin has an arrival"
      }
      continue
    }
    set times [lmap entry $values { lindex $entry 0 }]
    set earliest [lindex $values 0]
    set latest [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set insertion [lindex $latest 0]
    set text [format "%s %s %d clock pins: earliest %.1f ps (%s), mean %.1f ps, latest %.1f ps (%s)" \
      $corner $kind [llength $values] [lindex $earliest 0] [lindex $earliest 1] $mean \
      [lindex $latest 0] [lindex $latest 1]]
    note $text
    puts [format "figure clock_%s_%s pins %d earliest_ps %.1f mean_ps %.1f latest_ps %.1f skew_ps %.1f insertion_ps %.1f" \
      $corner $kind [llength $values] [lindex $earliest 0] $mean [lindex $latest 0] $skew $insertion]
    if {$kind ne "all" || $corner ne "SS"} {
      continue
    }
    set text [format "skew of %s over %d register clock pins, SS, %.1f ps" $::env(CLOCK) [llength $values] $skew]
    if {$skew <= $::env(SKEW_MAX_PS)} {
      pass "$text (at most $::env(SKEW_MAX_PS) ps)"
    } else {
      fail "$text (at most $::env(SKEW_MAX_PS) ps)"
    }
    set text [format "insertion delay of %s, SS, %.1f ps" $::env(CLOCK) $insertion]
    if {$insertion <= $::env(INSERTION_MAX_PS)} {
      pass "$text (at most $::env(INSERTION_MAX_PS) ps)"
    } else {
      fail "$text (at most $::env(INSERTION_MAX_PS) ps)"
    }
  }
}

# clock at each block's pin, which splits the insertion between the levels
foreach scene [sta::scenes] {
  set corner [$scene name]
  foreach copy $copies {
    set pin [get_pins -quiet $copy/$::env(BLOCK_CLOCK_PIN)]
    if {$pin eq ""} {
      fail "no pin $copy/$::env(BLOCK_CLOCK_PIN)"
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
      fail "$corner: no arrival of $::env(CLOCK) read at $copy/$::env(BLOCK_CLOCK_PIN)"
      continue
    }
    puts [format "figure block_pin_%s %s late_ps %.1f" $corner $copy $late]
  }
}

if {$::env(TOP_SPEF) eq ""} {
  note "the figures above leave the top's own wires without parasitics"
}
finish
