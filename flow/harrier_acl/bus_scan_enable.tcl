# Scan enable of the bus ranks: the rank flops are held against repair, so the placement
# steps leave their SE pins on long nets (0.41 to 0.46 ns of slew at sign-off). Each run
# of 32 neighbouring flops of a rank gets a buffer of its own here, and repair buffers the
# few nets above them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^u_bus_(south|north)\.} [$inst getName] -> rank] && [$inst findITerm SE] ne "NULL"} {
    dict lappend groups $rank [list [lindex [$inst getLocation] 0] [$inst getName]]
  }
}
set added 0
dict for {rank flops} $groups {
  set flops [lsort -integer -index 0 $flops]
  for {set first 0} {$first < [llength $flops]} {incr first 32} {
    set run [lrange $flops $first [expr {$first + 31}]]
    set pins {}
    set xs {}
    set ys {}
    foreach item $run {
      set inst [$block findInst [lindex $item 1]]
      lappend pins [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/SE"]]
      lappend xs [expr {double([lindex [$inst getLocation] 0]) / $dbu}]
      lappend ys [expr {double([lindex [$inst getLocation] 1]) / $dbu}]
    }
    set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pins -load_pins_on_diff_nets \
      -location [list $x $y] -buffer_name bus_se_${rank}_$added -net_name bus_se_${rank}_net_$added
    incr added
  }
}
utl::info FLW 979 "bus ranks: $added scan enable buffers, one for each 32 flops"
