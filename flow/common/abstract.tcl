# Abstract of a placed level for the level above: its LEF and one corner's timing view,
# in a session of its own. Settings: DB_FILE, LIB_FILES (that corner), SDC_FILE,
# RC_FILE, CORNER, LIB_FILE, LEF_FILE (written with the slow corner only).
# The SDC must not name a driving cell, or every arc would carry its delay.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
estimate_parasitics -placement

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(CORNER) $::env(LIB_FILE)
if {$::env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
}
