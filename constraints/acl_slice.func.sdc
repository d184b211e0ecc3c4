# acl_slice functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# clock
set period 714
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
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

# scan enable
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Functional sign-off holds scan enable low
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The flow leaves scan enable live, so that hold repair also sees the shift paths
  # into SI. Its own paths to SE and the clock gates are timed in shift mode, where it
  # has a 3000 ps budget, so at this period they are cut.
  set_false_path -from [get_ports scan_en]
}

# port environment: a top-level buffer beside each input pin, and a buffer with a
# short wire behind each output
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set outputs [all_outputs]
set_load 10 $outputs

# The abstract views are written without a driving cell, which their arcs would
# otherwise carry
if {![info exists ::env(NO_DRIVING_CELL)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Port budgets. Inputs come from the top's dispatch register across the spine and are
# captured by the slice's pin-edge input register, and outputs leave the pin-edge output
# register for the top's merge registers. The top gets 60% of the cycle for its flop and
# wire (428 ps), and the slice keeps 286 ps for a port buffer, a short wire and setup.
set outside [at_mean_arrival clk]
set budget [expr {0.6 * $period}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
