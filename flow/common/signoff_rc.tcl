# Extraction as the sign-off command makes it, for the timing of an ECO: the open
# timer's own extraction of a DEF, with the kit's cut resistances set on the via layers.
# The router's extraction splits a long straight wire into short pieces, where this one
# keeps one resistor with the capacitance at its two ends, and reads such wires slower
# (bus_in_wire_2 of the top: 88.4 ps against 67.1 ps, with the same resistance and
# capacitance to within 5%). Settings: LEF_FILES, DEF_FILE, RCX_RULES, CUT_OHMS (pairs of
# layer and ohms), SPEF_FILE.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
foreach {layer ohms} $::env(CUT_OHMS) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
