// Shift mode bench of the top netlist with the slice netlists: scan_en high, clk and
// aclk edge-aligned at 200 MHz
`timescale 1ns/1ps
module harrier_acl_scan_tb;

  logic          clk = 1'b0;
  logic          aclk;
  logic          scan_en = 1'b1;
  logic [71:0]   scan_in;
  logic [71:0]   scan_out;
  logic          hdr_ready;
  logic          res_valid;
  logic          res_hit;
  logic          res_error;
  logic [13:0]   res_rule;
  logic [31:0]   res_action;
  logic [1087:0] pkt_wr_out;
  logic          s_axi_awready;
  logic          s_axi_wready;
  logic          s_axi_bvalid;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arready;
  logic          s_axi_rvalid;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;

  always #2.5 clk = ~clk;
  assign aclk = clk;

  // functional inputs held idle, resets released
  harrier_acl dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (1'b1),
    .aresetn       (1'b1),
    .hdr_valid     (1'b0),
    .hdr_key       (512'd0),
    .hdr_ready     (hdr_ready),
    .res_valid     (res_valid),
    .res_hit       (res_hit),
    .res_error     (res_error),
    .res_rule      (res_rule),
    .res_action    (res_action),
    .pkt_wr_in     (1088'd0),
    .pkt_wr_out    (pkt_wr_out),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (16'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (16'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift_check #(.CHAINS(72)) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
