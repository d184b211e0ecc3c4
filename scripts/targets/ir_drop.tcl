# Static drop of one level on each supply net, fed at given points. Settings:
# LEVEL, LEF_FILES, LIB_FILES, DEF_FILE, SPEF_FILE, SDC_FILE, RC_FILES, VOLTS, NETS,
# SOURCE_DIR and FEEDS (the feed point files are FEED_NET.src there, one set a feed),
# MACRO_POWER (master and watts, pairs), PARTITION_POWER (master and the figure file
# of its own run, pairs), RESULT_FILE. With SPEF_FILE empty the wires are estimated
# from the placement, and the result file says so.

set failures 0
proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}
proc note {text} { puts "INFO: $text" }
proc finish {} {
  global failures
  if {$failures} {
    puts "ir_drop $::env(LEVEL): FAIL ($failures)"
    exit 1
  }
  puts "ir_drop $::env(LEVEL): figures written"
  exit 0
}

set estimated [expr {$::env(SPEF_FILE) eq ""}]
foreach name [expr {$estimated ? {DEF_FILE SDC_FILE} : {DEF_FILE SPEF_FILE SDC_FILE}}] {
  if {![file readable $::env($name)]} {
    fail "no $name ($::env($name))"
  }
}
if {$failures} {
  finish
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach file $::env(RC_FILES) {
  source $file
}
if {$estimated} {
  estimate_parasitics -placement
} else {
  read_spef $::env(SPEF_FILE)
}

# Powers that the Liberty views do not give. A hardened block draws what its own run
# found, SRAMs what the specification allows them.
set macro_power {}
foreach {master watts} $::env(MACRO_POWER) {
  dict set macro_power $master $watts
}
foreach {master file} $::env(PARTITION_POWER) {
  if {![file readable $file]} {
    fail "no power figure of $master ($file)"
    continue
  }
  set channel [open $file]
  set found ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^power_w (\S+)$} $line -> watts] && [string is double -strict $watts]} {
      set found $watts
    }
  }
  close $channel
  if {$found eq ""} {
    fail "no power_w line in $file"
    continue
  }
  dict set macro_power $master $found
}
if {$failures} {
  finish
}
set block [ord::get_db_block]
set partition_masters [dict keys $::env(PARTITION_POWER)]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partition_masters} {
    dict set partitions [$inst getName] 1
  }
}
set set_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    incr set_count
  }
}
note "power set on $set_count macros: $macro_power"

# The level's own power, with the macros as set, for the level above. The cells'
# power comes from the timer's default activity, since no workload activity is read.
set design_power [lindex [sta::design_power [lindex [sta::scenes] 0]] 3]
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set macro_total [expr {$macro_total + [dict get $macro_power $master]}]
  }
}
set liberty_macros [lindex [sta::design_power [lindex [sta::scenes] 0]] 19]
set total [expr {$design_power - $liberty_macros + $macro_total}]
note [format "power %.4f W: cells %.4f W, macros as set %.4f W (their Liberty gave %.4f W)" \
  $total [expr {$design_power - $liberty_macros}] $macro_total $liberty_macros]

# drop on each net at each feed
set results [open $::env(RESULT_FILE) w]
puts $results "power_w $total"
puts $results "parasitics [expr {$estimated ? "estimated" : "extracted"}]"
foreach net $::env(NETS) {
  set supply [expr {[[$block findNet $net] getSigType] eq "POWER"}]
  set_pdnsim_net_voltage -net $net -voltage [expr {$supply ? $::env(VOLTS) : 0.0}]
  foreach feed $::env(FEEDS) {
    set sources $::env(SOURCE_DIR)/${feed}_$net.src
    if {![file readable $sources]} {
      fail "no feed points $sources"
      continue
    }
    set voltages $::env(SOURCE_DIR)/${feed}_$net.voltage.csv
    file delete $voltages
    analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages
    set channel [open $voltages]
    gets $channel
    set worst ""
    set worst_partition ""
    set pins 0
    while {[gets $channel line] >= 0} {
      set volts [lindex [split $line ,] end]
      if {![string is double -strict $volts]} {
        fail "unparsed line in $voltages: $line"
        break
      }
      set drop [expr {$supply ? $::env(VOLTS) - $volts : $volts}]
      set inst [lindex [split $line ,] 0]
      if {$worst eq "" || $drop > [lindex $worst 0]} {
        set worst [list $drop $inst]
      }
      if {[dict exists $partitions $inst] && ($worst_partition eq "" || $drop > [lindex $worst_partition 0])} {
        set worst_partition [list $drop $inst]
      }
      incr pins
    }
    close $channel
    if {!$pins} {
      fail "no pin voltage in $voltages"
      continue
    }
    lassign $worst drop inst
    set percent [expr {100.0 * $drop / $::env(VOLTS)}]
    note [format "%s %s fed as %s: worst drop %.2f mV (%.3f%%) at %s, over %d pins" \
      $::env(LEVEL) $net $feed [expr {1000 * $drop}] $percent $inst $pins]
    puts $results [format "drop %s %s %.6f %.4f %s" $net $feed [expr {1000 * $drop}] $percent $inst]
    if {$worst_partition ne ""} {
      lassign $worst_partition drop inst
      set percent [expr {100.0 * $drop / $::env(VOLTS)}]
      note [format "%s %s fed as %s: worst drop at a partition's pins %.2f mV (%.3f%%) at %s" \
        $::env(LEVEL) $net $feed [expr {1000 * $drop}] $percent $inst]
      puts $results [format "partition_drop %s %s %.6f %.4f %s" $net $feed [expr {1000 * $drop}] $percent $inst]
    }
  }
}
close $results
finish
