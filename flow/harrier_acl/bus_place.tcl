# Packet buffer bus, after the first global placement. Bit i enters on its M7 column at
# the south edge, crosses slice 0 or 1 without buffers, is registered at the spine's south
# edge and again at its north edge, and leaves over slice 2 or 3 on the same column. Each
# path is rebuilt from what synthesis and the placer left: a port buffer in the strip right
# at its pin, the rank flop in the outermost rows of the spine right under its column, and
# on the output side one strong cell next to the flop that drives the long wire. All of
# them are SLVT, because the bus paths have the least margin of the block, and the long
# wires are kept from buffering, since no cell can stand over the slices.
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [top_plan $block]
dict with plan {}

proc is_repeater {inst} {
  if {[[$inst getMaster] getType] ne "CORE"} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    incr inputs [$iterm isInputSignal]
    incr outputs [$iterm isOutputSignal]
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# From an input port forward through repeaters to the register that it reaches
proc input_chain {term} {
  set net [$term getNet]
  set cells {}
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      utl::error FLW 950 "bus net [$net getName] has [llength $loads] loads"
    }
    set inst [[lindex $loads 0] getInst]
    if {![is_repeater $inst]} {
      if {[$inst findITerm QN] eq "NULL"} {
        utl::error FLW 956 "bus net [$net getName] ends at [$inst getName], which is no flop"
      }
      return [list $cells $inst]
    }
    lappend cells $inst
    set net [[output_iterm $inst] getNet]
  }
}

# From an output port back through repeaters to the register that drives it
proc output_chain {term} {
  set net [$term getNet]
  set cells {}
  while {1} {
    set driver [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $driver] != 1} {
      utl::error FLW 951 "bus net [$net getName] has no single driver"
    }
    set inst [[lindex $driver 0] getInst]
    if {![is_repeater $inst]} {
      if {[$inst findITerm QN] eq "NULL"} {
        utl::error FLW 957 "bus net [$net getName] starts at [$inst getName], which is no flop"
      }
      return [list $cells $inst]
    }
    lappend cells $inst
    set net [[input_iterm $inst] getNet]
  }
}

# Repeaters of a path are replaced by one cell, an inverter where they invert
proc inverts {cells} {
  set inverting 0
  foreach cell $cells {
    if {[regexp {^(INV|CKINV)} [[$cell getMaster] getName]]} {
      set inverting [expr {!$inverting}]
    }
  }
  return $inverting
}

proc new_cell {block name master input output} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $inst
}

proc drop_cells {cells} {
  set nets {}
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $cell
  }
  foreach net [lsort -unique $nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

proc slvt_flop {inst} {
  $inst swapMaster [[ord::get_db] findMaster SDFHx1_ASAP7_75t_SL]
}

# rows from the bottom up, with their y and orientation
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [expr {double([$box yMin]) / $dbu}] [$row getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
set rows [lsort -unique -real -index 0 $rows]
proc rows_within {rows low high} {
  lmap row $rows {expr {[lindex $row 0] >= $low - 1e-6 && [lindex $row 0] + 0.27 <= $high + 1e-6 ? $row : [continue]}}
}
set south_strip [lreverse [rows_within $rows 0 $strip]]
set south_rank [rows_within $rows $spine_bottom $spine_top]
set north_rank [lreverse $south_rank]
set north_strip [rows_within $rows [expr {$die_height - $strip}] $die_height]

proc put {inst row x} {
  set block [$inst getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set left [expr {floor(($x - $width / 2) / 0.054 + 0.5) * 0.054}]
  $inst setOrient [lindex $row 1]
  $inst setLocation [expr {round($left * $dbu)}] [expr {round([lindex $row 0] * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc bus_bits {block name} {
  set ports {}
  foreach term [$block getBTerms] {
    if {[regexp "^${name}\\\[(\[0-9\]+)\\\]$" [$term getName] -> bit]} {
      lappend ports [list $bit $term]
    }
  }
  return [lmap item [lsort -integer -index 0 $ports] {lindex $item 1}]
}

set inputs [bus_bits $block pkt_wr_in]
set outputs [bus_bits $block pkt_wr_out]
set columns [dict get [bus_columns $block [llength $inputs]] bits]

# Flops take three rows, so that each stands three columns (1.536 um) from the next in its
# row, room for an SDFHx1 and its padding. The wire drivers come next: in the south rank
# the one for the wire across the spine, which needs no SLVT, in one row, and in the north
# rank the one for the wire over the slice, up to 0.97 um wide, in two. BUFx24 in four
# rows crowded the strip's via stacks, and global routing overflowed there.
set lanes 3
set long_nets {}
set rank_flops {}
set bit 0
foreach input $inputs output $outputs x $columns {
  set lane [expr {$bit % $lanes}]

  # in: port, strip buffer, wire, south rank flop
  set port_net [$input getNet]
  $port_net setDoNotTouch 0
  lassign [input_chain $input] cells flop
  set wire [[$flop findITerm D] getNet]
  $wire setDoNotTouch 0
  set kind [expr {[inverts $cells] ? "INVx11_ASAP7_75t_SL" : "BUFx12f_ASAP7_75t_SL"}]
  drop_cells $cells
  if {$wire eq $port_net} {
    set wire [odb::dbNet_create $block "bus_in_wire_$bit"]
    [$flop findITerm D] connect $wire
  } else {
    $wire rename "bus_in_wire_$bit"
  }
  set strip_cell [new_cell $block "bus_in_buffer_$bit" $kind $port_net $wire]
  put $strip_cell [lindex $south_strip [expr {$bit % 2}]] $x
  put $flop [lindex $south_rank $lane] $x
  slvt_flop $flop
  lappend rank_flops $flop
  lappend long_nets $wire

  # between the ranks: one driver next to the south flop for the wire across the spine
  set cells {}
  set net [[$flop findITerm QN] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![is_repeater [[lindex $loads 0] getInst]]} {
      break
    }
    lappend cells [[lindex $loads 0] getInst]
    set net [[output_iterm [lindex $cells end]] getNet]
  }
  if {[llength $loads] == 1 && [llength $cells] > 0} {
    set south_net [[$flop findITerm QN] getNet]
    set kind [expr {[inverts $cells] ? "INVx4_ASAP7_75t_R" : "BUFx4f_ASAP7_75t_R"}]
    drop_cells $cells
    set spine_driver [new_cell $block "bus_spine_driver_$bit" $kind $south_net $net]
    put $spine_driver [lindex $south_rank $lanes] $x
  }

  # out: north rank flop, wire driver, wire, strip buffer, port
  set port_net [$output getNet]
  $port_net setDoNotTouch 0
  lassign [output_chain $output] cells flop
  set flop_net [[$flop findITerm QN] getNet]
  set kind [expr {[inverts $cells] ? "INVx11_ASAP7_75t_SL" : "BUFx12f_ASAP7_75t_SL"}]
  drop_cells $cells
  if {$port_net eq $flop_net} {
    set port_net [odb::dbNet_create $block "bus_out_$bit"]
    $output disconnect
    $output connect $port_net
  }
  set wire [odb::dbNet_create $block "bus_out_wire_$bit"]
  set driver [new_cell $block "bus_out_driver_$bit" $kind $flop_net $wire]
  set strip_cell [new_cell $block "bus_out_buffer_$bit" BUFx4f_ASAP7_75t_SL $wire $port_net]
  put $driver [lindex $north_rank [expr {$lanes + $bit % 2}]] $x
  put $strip_cell [lindex $north_strip [expr {$bit % 2}]] $x
  put $flop [lindex $north_rank $lane] $x
  slvt_flop $flop
  lappend rank_flops $flop
  lappend long_nets $wire
  incr bit
}

# Strip buffers stay on their columns
# Left to the legalizer, strip buffers moved up to 1.2 um, and a wire whose ends stand
# off its column took the M7 group of a neighbour, next to another bus wire. Here the
# strip buffers of each row are swept from west to east, each pushed east by whole sites
# off a tap, an end cap or the cell before it, and then fixed. The rank rows stay free for
# the legalizer until the clock tree: fixed there, they walled off the slices' pin edges,
# and the legalizer put repair buffers of slice pins into the strips.
set site [expr {round(0.054 * $dbu)}]
proc padded {inst} {
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    incr signals [expr {[$mterm getSigType] in {SIGNAL CLOCK}}]
  }
  expr {$signals >= 5 || [regexp {^(SDF|ICG)} [[$inst getMaster] getName]]}
}
set fixed_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED} && [[$inst getMaster] getType] ne "BLOCK"} {
    set box [$inst getBBox]
    dict lappend fixed_cells [$box yMin] [list [$box xMin] [$box xMax] [padded $inst]]
  }
}
set bus_rows {}
foreach inst [$block getInsts] {
  if {[regexp {^bus_(in|out)_buffer_} [$inst getName]]} {
    dict lappend bus_rows [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] $inst]
  }
}
set moved 0
set most 0
set count 0
dict for {y cells} $bus_rows {
  set obstacles [expr {[dict exists $fixed_cells $y] ? [dict get $fixed_cells $y] : {}}]
  set obstacles [lsort -integer -index 0 $obstacles]
  set end -1000000
  set end_pad 0
  foreach item [lsort -integer -index 0 $cells] {
    lassign $item x inst
    set width [expr {[[$inst getBBox] xMax] - [[$inst getBBox] xMin]}]
    set pad [padded $inst]
    set left [expr {max($x, $end + ($end_pad + $pad) * $site)}]
    foreach obstacle $obstacles {
      lassign $obstacle x1 x2 obstacle_pad
      set gap [expr {($pad + $obstacle_pad) * $site}]
      if {$left < $x2 + $gap && $left + $width + $gap > $x1} {
        set left [expr {$x2 + $gap}]
      }
    }
    if {$left != $x} {
      $inst setLocation $left $y
      incr moved
      set most [expr {max($most, $left - $x)}]
    }
    set end [expr {$left + $width}]
    set end_pad $pad
    $inst setPlacementStatus FIRM
    incr count
  }
}
utl::info FLW 954 [format "bus: %d strip buffers fixed on their columns, %d of them pushed east by up to %.3f um" \
  $count $moved [expr {double($most) / $dbu}]]

foreach net $long_nets {
  $net setDoNotTouch 1
}
if {[info exists ::env(TOP_BUS_ROUTING_TCL)]} {
  source $::env(TOP_BUS_ROUTING_TCL)
}

utl::info FLW 955 [format "bus: %d bits, %d rank flops, %d strip buffers and %d wire drivers placed, %d long wires kept from buffering" $bit [expr {2 * $bit}] [expr {2 * $bit}] $bit [llength $long_nets]]
