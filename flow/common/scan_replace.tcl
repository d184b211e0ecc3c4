# Scan flop swap on the database, after the floorplan. Settings: SCAN_ENABLE_PORT
# (scan_en), SCAN_EXCLUDE (instance patterns that stay plain flops, such as the reset
# pipeline). Every other DFFHQNx* becomes SDFHx1 of the same Vt, with SE on the scan
# enable. SDFHx1 has only QN, like the plain flop, so D, CLK and QN keep their nets.
# SI stays open until the chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]
set enable_port [expr {[info exists ::env(SCAN_ENABLE_PORT)] ? $::env(SCAN_ENABLE_PORT) : "scan_en"}]
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]

set enable_term [$block findBTerm $enable_port]
if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
  utl::error FLW 910 "scan enable port $enable_port is missing or unconnected"
}
set enable_net [$enable_term getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $exclude {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set placed [$inst isPlaced]
  set location [$inst getLocation]
  set orient [$inst getOrient]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  if {$placed} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus PLACED
  }
  incr swapped
}

utl::info FLW 911 "scan replace: $swapped flops swapped for SDFHx1, $kept kept as plain flops"
