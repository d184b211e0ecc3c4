# harrier_acl scan shift mode (times in ps, loads in fF)

# clocks
# Both clocks shift at 200 MHz, edge-aligned.
create_clock -name clk -period 5000 -waveform {0 2500} [get_ports clk]
create_clock -name aclk -period 5000 -waveform {0 2500} [get_ports aclk]

set_clock_uncertainty -setup 150 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]

# The 30 ps allowed between the clk and aclk ports is added on paths between the clocks.
set port_offset 30
foreach {from to} {clk aclk aclk clk} {
  set_clock_uncertainty -setup [expr {150 + $port_offset}] -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold [expr {8 + $port_offset}] -from [get_clocks $from] -to [get_clocks $to]
}

# test inputs held
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# derates
# as in the functional mode, the SRAMs' typical view with 10% on delays and checks
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_2048x39]

# port delays, 40% of the shift period outside
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# scan chains
# Chain 7 of the top is clocked by aclk, the other top chains and every slice chain by clk.
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 72} {incr chain} {
  if {$chain != 7} {
    lappend scan_inputs "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
  }
}
set_input_delay {*}$clk_outside -max 2000 [get_ports $scan_inputs]
set_input_delay {*}$clk_outside -min 0 [get_ports $scan_inputs]
set_output_delay {*}$clk_outside -max 2000 [get_ports $scan_outputs]
set_output_delay {*}$clk_outside -min 0 [get_ports $scan_outputs]
set_input_delay {*}$aclk_outside -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$aclk_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$aclk_outside -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$aclk_outside -min 0 [get_ports {scan_out[7]}]

# functional ports on clk
set clk_inputs [get_ports {hdr_valid hdr_key[*] pkt_wr_in[*]}]
set clk_outputs [get_ports {hdr_ready res_valid res_hit res_error res_rule[*] res_action[*] pkt_wr_out[*]}]
set_input_delay {*}$clk_outside -max 2000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 2000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# functional ports on aclk
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$aclk_outside -max 2000 $axi_inputs
set_input_delay {*}$aclk_outside -min 0 $axi_inputs
set_output_delay {*}$aclk_outside -max 2000 $axi_outputs
set_output_delay {*}$aclk_outside -min 0 $axi_outputs

# resets
# rst_n and aresetn are asynchronous and reach only their two-flop synchronizers, the
# ready gates and, for aresetn, the front end's BVALID and RVALID registers. The bound is
# the functional mode's, and hold is meaningless on them.
set_max_delay 357 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]
