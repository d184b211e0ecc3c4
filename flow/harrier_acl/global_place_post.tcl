# After the first global placement: the regions have done their part and are dropped, so
# that repair and legalization may put new cells next to the ones they serve. Then the
# bus cells and the reset synchronizers, then the scan chains by location.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] bus_place.tcl]
source [file join [file dirname [info script]] reset_place.tcl]
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
source [file join [file dirname [info script]] bus_scan.tcl]
