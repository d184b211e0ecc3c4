# After stitching: whatever a rank flop drives besides its bus path (the next flop of its
# scan chain, or a scan output port) moves behind a small buffer of its own, so that the
# chain's wire adds no load to the bus. The bus cells and the rank flops' output nets are
# then held as they are, or repair moves the buffer away again. The buffers themselves
# stay free, so that repair can size them for the chain's wire.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

proc bus_load {iterm} {
  set name [[$iterm getInst] getName]
  expr {[string match bus_out_driver_* $name] || [string match bus_spine_driver_* $name]}
}

set ranks {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match bus_* $name]} {
    lappend held $inst
    continue
  }
  set d [$inst findITerm D]
  set qn [$inst findITerm QN]
  if {$d eq "NULL" || $qn eq "NULL" || [$qn getNet] eq "NULL"} {
    continue
  }
  set rank [expr {[$d getNet] ne "NULL" && [string match bus_in_wire_* [[$d getNet] getName]]}]
  foreach iterm [[$qn getNet] getITerms] {
    if {[bus_load $iterm]} {
      set rank 1
    }
  }
  if {$rank} {
    lappend ranks $inst
  }
}

set buffered 0
foreach inst $ranks {
  set net [[$inst findITerm QN] getNet]
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![bus_load $iterm]} {
      lappend others $iterm
    }
  }
  set ports [$net getBTerms]
  if {[llength $others] + [llength $ports] > 0} {
    set scan_net [odb::dbNet_create $block "bus_scan_$buffered"]
    set buffer [odb::dbInst_create $block $buffer_master "bus_scan_buffer_$buffered"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $scan_net
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $scan_net
    }
    foreach term $ports {
      $term disconnect
      $term connect $scan_net
    }
    # The rank rows are full of fixed bus cells, and from there the legalizer took some
    # buffers 350 um away into a strip, so each one starts six rows inside the spine.
    lassign [$inst getLocation] x y
    set inward [expr {$y < [[$block getDieArea] yMax] / 2 ? 6 : -6}]
    $buffer setLocation $x [expr {$y + $inward * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    $buffer setPlacementStatus PLACED
    incr buffered
  }
  lappend held $inst
  $net setDoNotTouch 1
}
foreach inst $held {
  $inst setDoNotTouch 1
}
utl::info FLW 963 "bus: $buffered scan loads of [llength $ranks] rank flops buffered, [llength $held] bus cells held"
