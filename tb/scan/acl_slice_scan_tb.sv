// Shift mode bench of the slice netlist: scan_en high, clk at 200 MHz
`timescale 1ns/1ps
module acl_slice_scan_tb;

  logic         clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         sr_hit;
  logic         sr_valid;
  logic [5:0]   sr_bucket;
  logic [5:0]   sr_entry;
  logic [11:0]  sr_prio;
  logic         ta_rvalid;
  logic [63:0]  ta_rdata;

  always #2.5 clk = ~clk;

  // functional inputs held idle, reset released
  acl_slice dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .lk_valid   (1'b0),
    .lk_bucket  (6'd0),
    .lk_key     (128'd0),
    .ta_valid   (1'b0),
    .ta_write   (1'b0),
    .ta_sram    (6'd0),
    .ta_addr    (6'd0),
    .ta_quarter (2'd0),
    .ta_wdata   (256'd0),
    .ta_rvalid  (ta_rvalid),
    .ta_rdata   (ta_rdata),
    .sr_valid   (sr_valid),
    .sr_hit     (sr_hit),
    .sr_prio    (sr_prio),
    .sr_entry   (sr_entry),
    .sr_bucket  (sr_bucket)
  );

  scan_shift_check #(.CHAINS(16)) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
