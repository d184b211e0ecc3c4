# harrier_acl functional mode (times in ps, loads in fF)

# clocks
create_clock -name clk -period 714 -waveform {0 357} [get_ports clk]
create_clock -name aclk -period 1428 -waveform {0 714} [get_ports aclk]

set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 43 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]

# aclk comes from the chip's clock unit as clk divided by two, but both reach this block as
# ports, whose rising edges may be up to 30 ps apart either way (derived in the integration
# notes, Clocks). The offset is added to the capturing clock's own uncertainty on every
# path between the clocks.
set port_offset 30
set_clock_uncertainty -setup [expr {21 + $port_offset}] -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold [expr {8 + $port_offset}] -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -setup [expr {43 + $port_offset}] -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold [expr {8 + $port_offset}] -from [get_clocks clk] -to [get_clocks aclk]

# test inputs held
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# Every input is driven by a BUFx4f and every output sees 2 fF, about one BUFx4f input and
# 10 um of wire to the neighbouring block. The hand-off timing views are written without
# the driving cell, which their arcs would otherwise carry.
if {![info exists ::env(NO_DRIVING_CELL)]} {
  set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2.0 [all_outputs]

# derates
# 5% on cells and wires everywhere. The SRAMs have a typical view only, so their delays get
# 10% both ways and their setup and hold checks are both made 10% longer.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_2048x39]

# port budgets against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# header, spine west
set_input_delay {*}$clk_outside -max 321 [get_ports {hdr_valid hdr_key[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {hdr_valid hdr_key[*]}]
set_output_delay {*}$clk_outside -max 286 [get_ports hdr_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports hdr_ready]

# results, spine east
set results [get_ports {res_valid res_hit res_error res_rule[*] res_action[*]}]
set_output_delay {*}$clk_outside -max 357 $results
set_output_delay {*}$clk_outside -min 0 $results

# packet buffer bus, south in and north out
set_input_delay {*}$clk_outside -max 393 [get_ports {pkt_wr_in[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {pkt_wr_in[*]}]
set_output_delay {*}$clk_outside -max 393 [get_ports {pkt_wr_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {pkt_wr_out[*]}]

# AXI4-Lite slave on aclk, spine west
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$aclk_outside -max 571 $axi_inputs
set_input_delay {*}$aclk_outside -min 0 $axi_inputs
set_output_delay {*}$aclk_outside -max 571 $axi_outputs
set_output_delay {*}$aclk_outside -min 0 $axi_outputs

# scan ports, static in this mode
# Chain 7 of the top is clocked by aclk, the other top chains and every slice chain by clk.
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 72} {incr chain} {
  if {$chain != 7} {
    lappend scan_inputs "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
  }
}
set_input_delay {*}$clk_outside -max 0 [get_ports $scan_inputs]
set_input_delay {*}$clk_outside -min 0 [get_ports $scan_inputs]
set_output_delay {*}$clk_outside -max 0 [get_ports $scan_outputs]
set_output_delay {*}$clk_outside -min 0 [get_ports $scan_outputs]
set_input_delay {*}$aclk_outside -max 0 [get_ports {scan_in[7]}]
set_input_delay {*}$aclk_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$aclk_outside -max 0 [get_ports {scan_out[7]}]
set_output_delay {*}$aclk_outside -min 0 [get_ports {scan_out[7]}]

# The scan ports are static while scan_en is low. The chip's test controller holds
# scan_in and ignores scan_out outside shift mode, which times them at 200 MHz, and the
# testbench must check that scan_en stays low in every functional run. Their wires run up
# to 700 um from the west pins to the far slices and missed a functional cycle by up to
# 370 ps after the clock tree, so setup is left to shift mode here, and hold stays
# checked.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# resets
# rst_n and aresetn are asynchronous to both clocks. Each reaches only the first stages of
# its two synchronizers, one in each clock domain, and aresetn also the front end's BVALID
# and RVALID registers, which it clears at the first aclk edge at which it is low. The bound
# keeps every such wire within half a clk cycle, so that both domains see a change of the
# pin within the same clk cycle or the next, which the minimum reset lengths count on, and
# the valids fall at the first aclk edge that comes at least half a clk cycle after the
# pin. Hold means nothing on them: the valids are 0 on either side of the release.
set_max_delay 357 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]
