# Before the first global placement: as before setup repair, and the nets at the bus ports
# kept from port buffering and from the placer's repairs. The bus script buffers them at
# the strips after the placement, since no cell can stand over the slices.
source [file join [file dirname [info script]] setup_pre.tcl]

set bus_nets 0
foreach term [[ord::get_db_block] getBTerms] {
  if {[regexp {^pkt_wr_(in|out)\[} [$term getName]] && [$term getNet] ne "NULL"} {
    [$term getNet] setDoNotTouch 1
    incr bus_nets
  }
}
utl::info FLW 958 "bus: $bus_nets port nets held until the bus cells are placed"
