# acl_slice scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# clock
set period 5000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 150 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays get 10% both ways and
# their setup and hold checks are both made 10% longer
set sram [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram
set_timing_derate -early -cell_check 1.10 $sram
set_timing_derate -late -cell_check 1.10 $sram

# Shift mode holds scan enable high, so every scan flop loads its scan input
set_case_analysis 1 [get_ports scan_en]

# port environment, as in functional mode
set inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set outputs [all_outputs]
set_load 10 $outputs

# The abstract views are written without a driving cell, which their arcs would
# otherwise carry
if {![info exists ::env(NO_DRIVING_CELL)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Port budgets. The tester side of the chains gets 60% of the shift cycle, as in
# functional mode.
set outside [at_mean_arrival clk]
set budget [expr {0.6 * $period}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
