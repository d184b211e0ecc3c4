# Parasitics of a routed level for its hand-off, with sign-off's extraction settings.
# Settings: DB_FILE, RCX_RULES, SPEF_FILE.
read_db $::env(DB_FILE)

# via resistance
# The technology LEF has none, and the database holds whatever the flow's last
# set_layer_rc left in it. The cuts are set here to sign-off's ohms (the platform's
# setRC.tcl, with V9 as V8), not by sourcing setRC.tcl, which gives its figures in the
# Liberty's units and no Liberty is read in this session.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  set cut [[ord::get_db_tech] findLayer $layer]
  puts "via $layer: [$cut getResistance] ohm in the database, $ohms used"
  $cut setResistance $ohms
}

# extraction
# The kit's rules hold one RC model, so the slow and the fast corner share it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)

# A flat name that holds a slash would be read as a path through the hierarchy, so the
# divider then becomes a bar, as sign-off does it.
set spef [open $::env(SPEF_FILE)]
set flat_slash 0
while {[gets $spef line] >= 0} {
  if {[string match "\*D_NET*" $line]} break
  if {[regexp {^\*\d+ \S*[^\\\s]/} $line]} {
    set flat_slash 1
    break
  }
}
close $spef
if {$flat_slash} {
  file rename -force $::env(SPEF_FILE) $::env(SPEF_FILE).slash
  set source [open $::env(SPEF_FILE).slash]
  set target [open $::env(SPEF_FILE) w]
  set done 0
  while {[gets $source line] >= 0} {
    if {!$done && $line eq "*DIVIDER /"} {
      set line "*DIVIDER |"
      set done 1
    }
    puts $target $line
  }
  close $source
  close $target
  file delete $::env(SPEF_FILE).slash
  puts "divider: a bar, since flat names hold slashes"
}
