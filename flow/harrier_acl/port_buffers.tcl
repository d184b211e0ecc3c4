# Port buffers: every switching port gets a buffer beside its pin. The placement step's
# port buffers missed rst_n, aresetn, scan_out[4] and scan_out[5] in the second round,
# whose nets reach a synchronizer or a chain's last flop directly.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_buffered {net} {
  set iterms [$net getITerms]
  foreach iterm $iterms {
    if {[regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  if {[llength $iterms] != 1} {
    return 0
  }
  regexp {^(BUF|INV)} [[[[lindex $iterms 0] getInst] getMaster] getName]
}

set added 0
foreach term [$block getBTerms] {
  set name [$term getName]
  set net [$term getNet]
  if {$net eq "NULL" || [$term getSigType] in {POWER GROUND CLOCK} || $name in {clk aclk}} {
    continue
  }
  if {[port_buffered $net]} {
    continue
  }
  set box [[lindex [$term getBPins] 0] getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set die [$block getDieArea]
  set x [expr {min(max($x, 2.0), double([$die xMax]) / $dbu - 2.0)}]
  set y [expr {min(max($y, 2.0), double([$die yMax]) / $dbu - 2.0)}]
  set sta_net [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
  set kind [expr {[$term getIoType] eq "INPUT" ? "in" : "out"}]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $sta_net -location [list $x $y] \
    -buffer_name port_${kind}_$added -net_name port_${kind}_net_$added
  # held, or setup repair takes the buffer out again
  foreach iterm [[$term getNet] getITerms] {
    if {[regexp {^port_(in|out)_} [[$iterm getInst] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
  utl::info FLW 977 "port buffer on $name"
  incr added
}
utl::info FLW 978 "port buffers: $added added"
