# Scan chain stitching by location, after the first global placement (the one
# before the pins are placed). Settings:
# SCAN_CHAINS (number), SCAN_IN_PORT and SCAN_OUT_PORT (bus names, scan_in and
# scan_out). The scan flops are cut into vertical stripes of equal count, one chain
# each, and a chain runs down the west half of its stripe and back up the east half,
# so it starts and ends near the north edge. Chains go through QN, so they invert.

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set in_port [expr {[info exists ::env(SCAN_IN_PORT)] ? $::env(SCAN_IN_PORT) : "scan_in"}]
set out_port [expr {[info exists ::env(SCAN_OUT_PORT)] ? $::env(SCAN_OUT_PORT) : "scan_out"}]

# scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    utl::error FLW 920 "scan flop [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 921 "$total scan flops for $chains chains"
}

proc scan_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set flops [lsort -integer -index 0 $flops]
set longest 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set stripe [lrange $flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 1 [lrange $stripe $half end]]
  set order [concat $down $up]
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

  # the scan output port leaves its tie cell for the last flop
  set old [$out_term getNet]
  if {$old ne "NULL"} {
    $out_term disconnect
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $out_term connect $net
}

utl::info FLW 923 "scan stitch: $total flops in $chains chains of at most $longest"
