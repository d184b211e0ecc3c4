# Scan chain table of a netlist for the shift testbench
# Usage: tclsh scanshift_chains.tcl NETLIST TABLE GROUPS [BLOCK_MASTER BLOCK_TABLE FIRST]

lassign $argv netlist_file chains_file groups block_master block_file block_first

set handle [open $netlist_file]
set text [read $handle]
close $handle

# netlist statements
regsub -all -line {//.*$} $text {} text
set driver [dict create]
set inputs [dict create]
set cell [dict create]
set alias [dict create]
set ports {}
set blocks {}

proc bits {expression} {
  set expression [string trim $expression]
  if {[string index $expression 0] ne "\{"} {
    return [list $expression]
  }
  set names {}
  foreach item [split [string range $expression 1 end-1] ","] {
    lappend names [string trim $item]
  }
  return $names
}

foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {$statement eq ""} {
    continue
  }
  set word [lindex [split $statement " \t\n"] 0]
  switch -- $word {
    module - wire - output - inout - endmodule {
      continue
    }
    input {
      if {[regexp {^input\s+\[(\d+):(\d+)\]\s+(\S+)$} $statement -> high low name]} {
        for {set bit $low} {$bit <= $high} {incr bit} {
          lappend ports "$name\[$bit\]"
        }
      } elseif {[regexp {^input\s+(\S+)$} $statement -> name]} {
        lappend ports $name
      }
      continue
    }
    assign {
      if {![regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
        puts stderr "unparsed assign: $statement"
        exit 2
      }
      dict set alias [string trim $left] [string trim $right]
      continue
    }
  }
  if {[string match "endmodule*" $statement]} {
    continue
  }
  if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
    puts stderr "unparsed statement: [string range $statement 0 120]"
    exit 2
  }
  dict set cell $name $master
  set is_block [expr {$block_master ne "" && $master eq $block_master}]
  if {$is_block} {
    lappend blocks $name
  }
  foreach {- pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
    if {$is_block} {
      if {$pin ni {scan_in scan_out}} {
        continue
      }
      set names [bits $expression]
      set width [llength $names]
      for {set index 0} {$index < $width} {incr index} {
        set bit [expr {$width - 1 - $index}]
        set net [lindex $names $index]
        if {$pin eq "scan_out"} {
          dict set driver $net [list $name scan_out $bit]
        } else {
          dict set inputs $name "scan_in\[$bit\]" $net
        }
      }
      continue
    }
    set net [string trim $expression]
    switch -- $pin {
      Y - QN - Q - GCLK {
        dict set driver $net [list $name $pin]
      }
      A - SI - CLK {
        dict set inputs $name $pin $net
      }
    }
  }
}
unset text

# one step back along a chain or a clock: the input net of the driver, or a reason
proc driver_of {net} {
  global driver alias
  set seen 0
  while {![dict exists $driver $net] && [dict exists $alias $net]} {
    set net [dict get $alias $net]
    if {[incr seen] > 64} {
      return [list loop {}]
    }
  }
  if {![dict exists $driver $net]} {
    return [list undriven $net]
  }
  return [list ok [dict get $driver $net]]
}

# clock port of every scan flop, traced through buffers, inverters and clock gates
set clock_of [dict create]
proc clock_port {net} {
  global clock_of ports inputs cell
  set path {}
  set port ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[dict exists $clock_of $net]} {
      set port [dict get $clock_of $net]
      break
    }
    if {$net in $ports} {
      set port $net
      break
    }
    lappend path $net
    lassign [driver_of $net] status found
    if {$status ne "ok"} {
      break
    }
    set inst [lindex $found 0]
    set master [dict get $cell $inst]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [dict get $inputs $inst A]
    } elseif {[regexp {^ICG} $master]} {
      set net [dict get $inputs $inst CLK]
    } else {
      break
    }
  }
  foreach item $path {
    dict set clock_of $item $port
  }
  return $port
}

set flops [dict create]
dict for {inst master} $cell {
  if {[string match SDFH* $master]} {
    set port [clock_port [dict get $inputs $inst CLK]]
    if {$port eq ""} {
      puts stderr "scan flop $inst has no clock port"
      exit 2
    }
    dict incr flops $port
  }
}

# The expected length of a chain is its share of the scan flops on its clock, split as
# the stitch splits them. It never comes from the links, so that a wrong link shows as
# a wrong length in simulation. The links are traced only for the parity of the
# inverting stages on each chain and for the table's report.
set expected {}
set clock_report {}
foreach {clock count} $groups {
  set size [expr {[dict exists $flops $clock] ? [dict get $flops $clock] : 0}]
  lappend clock_report "$clock $size in $count"
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    lappend expected [expr {($stripe + 1) * $size / $count - $stripe * $size / $count}]
  }
}
dict for {clock size} $flops {
  if {![dict exists $groups $clock]} {
    puts stderr "$size scan flops on $clock, which has no chain"
    exit 2
  }
}
set own [llength $expected]

# Chains from port FIRST on pass through the block's instances, which take the block
# table's chains in turn by instance name, with the table's lengths and parities
set block_length {}
set block_inversions {}
if {$block_master ne ""} {
  set handle [open $block_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(\d+)\s+(\d+)\s+(\d+)} $line -> chain length inversions]} {
      lappend block_length $length
      lappend block_inversions $inversions
    }
  }
  close $handle
  if {$block_first != $own} {
    puts stderr "block chains start at $block_first, after $own chains of the level"
    exit 2
  }
  set blocks [lsort -dictionary $blocks]
  foreach inst $blocks {
    lappend expected {*}$block_length
  }
}

# trace every chain back from its scan output
set rows {}
set chains [llength $expected]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net "scan_out\[$chain\]"
  set length 0
  set inversions 0
  set status "no scan input within 200000 steps"
  set through {}
  for {set step 0} {$step < 200000} {incr step} {
    if {[regexp {^scan_in\[(\d+)\]$} $net -> start]} {
      set status [expr {$start == $chain ? "ok" : "starts at scan_in\[$start\]"}]
      break
    }
    lassign [driver_of $net] found item
    if {$found ne "ok"} {
      set status "$found $item"
      break
    }
    set inst [lindex $item 0]
    set master [dict get $cell $inst]
    if {$master eq $block_master} {
      set bit [lindex $item 2]
      incr length [lindex $block_length $bit]
      incr inversions [lindex $block_inversions $bit]
      lappend through "$inst.$bit"
      set net [dict get $inputs $inst "scan_in\[$bit\]"]
    } elseif {[string match SDFH* $master]} {
      incr length
      incr inversions
      set net [dict get $inputs $inst SI]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set net [dict get $inputs $inst A]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [dict get $inputs $inst A]
    } else {
      set status "through $master $inst"
      break
    }
  }
  lappend rows [list $chain [lindex $expected $chain] [expr {$inversions % 2}] $length $status $through]
}

# table: chain, expected length, parity of the inversions, traced length, status
set handle [open $chains_file w]
puts $handle "# chain expected inverted traced status (from $netlist_file; [join $clock_report {, }])"
set broken 0
foreach row $rows {
  lassign $row chain length inverted traced status through
  if {$status ne "ok" || $traced != $length} {
    incr broken
  }
  puts $handle [format "%3d %6d %d %6d %s %s" $chain $length $inverted $traced $status $through]
}
close $handle
puts "chains: $chains, scan flops [join $clock_report {, }], $broken traced unlike expected"
