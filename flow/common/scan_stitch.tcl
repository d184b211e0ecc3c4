# Scan chain stitching by location, after a first global placement. Settings:
# SCAN_CHAINS (number), SCAN_IN_PORT and SCAN_OUT_PORT (bus names, scan_in and
# scan_out), SCAN_PORT_EDGE (north, south, west or east; default north), and
# SCAN_CLOCKS, a list of clock ports with their chain counts ("clk 7 aclk 1" gives
# chains 0 to 6 to the flops on clk and chain 7 to those on aclk). Without SCAN_CLOCKS
# every chain is on the one clock that all scan flops share.
#
# The flops of each clock are cut into stripes of equal count across the port edge, one
# chain each, and a chain runs away from the edge in the first half of its stripe and
# back in the second, so it starts and ends near its ports. Chains go through QN, so
# they invert.

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set in_port [expr {[info exists ::env(SCAN_IN_PORT)] ? $::env(SCAN_IN_PORT) : "scan_in"}]
set out_port [expr {[info exists ::env(SCAN_OUT_PORT)] ? $::env(SCAN_OUT_PORT) : "scan_out"}]
set edge [expr {[info exists ::env(SCAN_PORT_EDGE)] ? $::env(SCAN_PORT_EDGE) : "north"}]

# stripe axis, and the order in which a chain leaves the edge
switch $edge {
  north {set along 0; set across 1; set away -decreasing; set back -increasing}
  south {set along 0; set across 1; set away -increasing; set back -decreasing}
  west {set along 1; set across 0; set away -increasing; set back -decreasing}
  east {set along 1; set across 0; set away -decreasing; set back -increasing}
  default {utl::error FLW 924 "scan port edge $edge is not north, south, west or east"}
}

# Clock port of a register pin, traced back through clock gates and buffers. An empty
# name means the trace ended at no port.
proc scan_clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# scan flops with their centres, by clock port
set flops [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    utl::error FLW 920 "scan flop [$inst getName] is not placed"
  }
  set clock [scan_clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 925 "scan flop [$inst getName] has no clock port"
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  incr total
}

# chains of each clock
if {[info exists ::env(SCAN_CLOCKS)]} {
  set groups $::env(SCAN_CLOCKS)
} else {
  if {[dict size $flops] != 1} {
    utl::error FLW 926 "scan flops on clocks [dict keys $flops], and no SCAN_CLOCKS"
  }
  set groups [list [lindex [dict keys $flops] 0] $chains]
}
set counted 0
foreach {clock count} $groups {
  incr counted $count
}
if {$counted != $chains} {
  utl::error FLW 927 "SCAN_CLOCKS gives $counted chains for $chains"
}
foreach clock [dict keys $flops] {
  if {![dict exists $groups $clock]} {
    utl::error FLW 928 "[llength [dict get $flops $clock]] scan flops on $clock, which has no chain"
  }
}

proc scan_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set chain 0
set longest 0
set report {}
foreach {clock count} $groups {
  set members [expr {[dict exists $flops $clock] ? [dict get $flops $clock] : {}}]
  set size [llength $members]
  if {$size < $count} {
    utl::error FLW 921 "$size scan flops on $clock for $count chains"
  }
  lappend report "$clock $size in $count"
  set members [lsort -integer -index $along $members]

  for {set stripe_index 0} {$stripe_index < $count} {incr stripe_index} {
    set first [expr {$stripe_index * $size / $count}]
    set last [expr {($stripe_index + 1) * $size / $count - 1}]
    set stripe [lrange $members $first $last]
    set half [expr {[llength $stripe] / 2}]
    set out [lsort -integer $away -index $across [lrange $stripe 0 [expr {$half - 1}]]]
    set in [lsort -integer $back -index $across [lrange $stripe $half end]]
    set order [concat $out $in]
    set longest [expr {max($longest, [llength $order])}]

    set in_term [$block findBTerm "$in_port\[$chain\]"]
    set out_term [$block findBTerm "$out_port\[$chain\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      utl::error FLW 922 "port $in_port\[$chain\] or $out_port\[$chain\] is missing"
    }
    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_net_$chain"]
      $in_term connect $net
    }

    foreach item $order {
      set inst [lindex $item 2]
      [$inst findITerm SI] connect $net
      set net [scan_net $block [$inst findITerm QN] "scan_q_[$inst getId]"]
    }

    # The scan output leaves the tie net for the last flop. Synthesis may have put
    # constant outputs on the same tie, so the tie goes only with its last load.
    set old [$out_term getNet]
    if {$old ne "NULL"} {
      $out_term disconnect
      set loads [llength [$old getBTerms]]
      set ties {}
      foreach iterm [$old getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
      }
    }
    $out_term connect $net
    incr chain
  }
}

utl::info FLW 923 "scan stitch: $total flops in $chains chains of at most $longest ([join $report {, }]), ports $edge"
