# Clock tree hook after the tree: SRAMs on the register tree, the product rule on
# the trunks, then the constraints again with the tree's port budgets, timing repair
# at both corners and legalization
source [file join [file dirname [info script]] .. common product_rules.tcl]
source [file join [file dirname [info script]] .. common macro_clock.tcl]
source [file join [file dirname [info script]] .. common stage_report.tcl]

macro_clock_attach BUFx12f_ASAP7_75t_L
global_connect
product_clock_rule {M5 M6}

# port budgets now count from the mean register clock arrival
set ::clock_tree_built 1
source $::env(ACL_SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
stage_report cts_before_repair
repair_timing_helper

# Hold repair uses the weak HB delay cells, which can end up driving long nets, so
# slew and capacitance are repaired after it, with a margin for extraction
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

product_padding
detailed_placement
check_placement
estimate_parasitics -placement
stage_report cts
