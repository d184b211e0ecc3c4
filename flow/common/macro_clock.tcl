# Macro clock pins on the register tree. Source this file, then call:
#   macro_clock_detach MASTERS PIN   before the clock tree, on the macros of those masters
#   macro_clock_attach BUFFER        after it
# The tree builder gives macros a tree of their own, clocked well apart from the
# registers that they talk to, so their clock pins are taken off the clock before the
# tree is built. Afterwards each pin gets a buffer of its own, driven from the net one
# level above the nearest leaf buffer of the ungated register tree. A macro clock pin
# loads like fifty flops, so a buffer beside the leaf buffer would clock the macro
# late; one level up it is clocked with the registers around it, or a little earlier.

proc macro_clock_detach {masters pin} {
  set block [ord::get_db_block]
  set ::macro_clock_pins {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set match 0
    foreach pattern $masters {
      if {[string match $pattern $master]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 950 "macro [$inst getName] has no connected clock pin $pin"
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
  utl::info FLW 951 "macro clocks: [llength $::macro_clock_pins] clock pins taken off before the tree"
}

# Leaf buffers of the tree below a net, through buffers only, so that gated
# branches stay out. A leaf buffer drives at least one flop.
proc macro_clock_leaves {net} {
  set leaves {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set below [$output getNet]
      if {$below eq "NULL"} {
        continue
      }
      set registers 0
      foreach sink [$below getITerms] {
        set master [[$sink getInst] getMaster]
        if {[$sink getIoType] eq "INPUT" && [regexp {^(SDF|DFF)} [$master getName]]} {
          incr registers
        }
      }
      if {$registers} {
        lappend leaves $inst
      }
      lappend nets $below
    }
  }
  return $leaves
}

proc macro_clock_attach {buffer_master} {
  set block [ord::get_db_block]
  set attached 0
  set count 0
  foreach item $::macro_clock_pins {
    lassign $item inst_name pin net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set net [$block findNet $net_name]
    set leaves [macro_clock_leaves $net]
    if {![llength $leaves]} {
      utl::error FLW 952 "no leaf buffer of the register tree below $net_name"
    }

    # nearest leaf buffer to the pin
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }

    # its driver's input net, if that driver is a buffer of the tree too
    set source [[$best findITerm A] getNet]
    set parent [$source getFirstOutput]
    if {$parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
      set source [[[$parent getInst] findITerm A] getNet]
    }

    # the new buffer beside the pin, on the cell side of the macro
    set box [$inst getBBox]
    set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer_master]
    set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$count"]
    set output [odb::dbNet_create $block "macro_clock_net_$count"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation [expr {$pin_x + $side * 3 * $dbu}] [expr {$pin_y - $dbu}]
    $buffer setPlacementStatus PLACED
    incr count
    incr attached
  }
  utl::info FLW 953 "macro clocks: $attached clock pins hung on the register tree"
}
