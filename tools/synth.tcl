# Synthesis of one level. Inputs come from the environment (the Makefile sets them):
# SYNTH_TOP, SYNTH_RTL, SYNTH_LIBS (macros last), SYNTH_LEFS, SYNTH_DONT_USE, SYNTH_SDC,
# SYNTH_SDC_DIR, SYNTH_OUT (netlist), SYNTH_REPORTS (folder), THREADS.
set_thread_count $::env(THREADS)

# libraries and wires
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# Registers stay as written, with their own polarity, so that sign-off's RTL checks and
# the equivalence check can pair every flop of the netlist with the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort high

# results
set reports $::env(SYNTH_REPORTS)
report_results > $reports/results.txt
report_estimate > $reports/estimate.txt
report_cell_usage -flat > $reports/cells.txt
report_checks -path_count 20 > $reports/paths.txt
write_netlist $::env(SYNTH_OUT)
