// Control of the top: resets, AXI4-Lite front end, registers, table access
// engine and error counters.
module acl_ctrl
  import acl_pkg::*;
(
  input  logic clk,
  input  logic aclk,
  input  logic rst_n,
  input  logic aresetn,
  input  logic scan_en,

  // AXI4-Lite slave (aclk)
  input  logic        awvalid,
  output logic        awready,
  input  logic [15:0] awaddr,
  input  logic        wvalid,
  output logic        wready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp,
  input  logic        arvalid,
  output logic        arready,
  input  logic [15:0] araddr,
  output logic        rvalid,
  input  logic        rready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,

  // resets to the datapath
  output logic clk_hold,
  output logic clk_rst,
  output logic slice_rst_n,

  // lookup control
  output logic lookup_enable,
  input  logic hdr_ready_now,

  // steering configuration
  output logic [15:0][5:0]  cfg_key_offset,
  output logic [10:0][8:0]  cfg_index_pos,
  output logic [31:0]       cfg_default_action,

  // token request
  output logic        tok_req,
  output logic [2:0]  tok_kind,
  output logic [1:0]  tok_slice,
  output logic [5:0]  tok_sram,
  output logic [10:0] tok_addr,
  output logic [1:0]  tok_quarter,
  input  logic        tok_take,
  output logic [38:0]  tok_word,
  output logic [255:0] tok_wdata,

  // token results
  input  logic        tok_done,
  input  logic        idx_rd_valid,
  input  logic [31:0] idx_rd_data,
  input  logic [6:0]  idx_rd_check,
  input  logic        idx_rd_corr,
  input  logic        idx_rd_uncorr,
  input  logic        act_rd_valid,
  input  logic [31:0] act_rd_data,
  input  logic [6:0]  act_rd_check,
  input  logic        act_rd_corr,
  input  logic        act_rd_uncorr,
  input  logic        slc_rd_valid,
  input  logic [1:0]  slc_rd_quarter,
  input  logic [63:0] slc_rd_data,

  // error events
  input  logic        idx_ecc_corr,
  input  logic        idx_ecc_uncorr,
  input  logic [10:0] idx_ecc_addr,
  input  logic        act_ecc_corr,
  input  logic        act_ecc_uncorr,
  input  logic [2:0]  act_ecc_table,
  input  logic [10:0] act_ecc_addr
);

  // resets
  logic areset_clk;
  logic clk_reset_aclk;
  logic areset_aclk;
  logic front_rst;

  // bridge
  logic        request_toggle;
  logic        request_write;
  logic [13:0] request_addr;
  logic [31:0] request_wdata;
  logic        response_toggle;
  logic        response_error;
  logic [31:0] response_data;
  logic        link_open;

  // registers and engine
  logic        start;
  logic [2:0]  start_kind;
  logic        cmd_raw;
  logic [1:0]  cmd_slice;
  logic [5:0]  cmd_sram;
  logic [10:0] cmd_addr;
  logic [7:0][31:0] data;
  logic        engine_busy;
  logic        engine_init;
  logic        engine_respond;
  logic        engine_abandoned;
  logic [7:0]  data_load;
  logic [63:0] data_value;
  logic        read_flags_load;
  logic        read_corr;
  logic        read_uncorr;

  // error counters
  logic [ACTION_TABLES:0]          clear_corr;
  logic [ACTION_TABLES:0]          clear_uncorr;
  logic [ACTION_TABLES:0]          clear_last;
  logic [ACTION_TABLES:0][15:0]    corr_count;
  logic [ACTION_TABLES:0][15:0]    uncorr_count;
  logic [ACTION_TABLES:0]          last_valid;
  logic [ACTION_TABLES:0][10:0]    last_addr;

  // The control registers are plain enable flops with no clock gates, so scan_en
  // is not needed here.
  logic unused_scan_en;
  assign unused_scan_en = scan_en;

  acl_reset u_reset (
    .clk            (clk),
    .aclk           (aclk),
    .rst_n          (rst_n),
    .aresetn        (aresetn),
    .clk_hold       (clk_hold),
    .clk_rst        (clk_rst),
    .slice_rst_n    (slice_rst_n),
    .areset_clk     (areset_clk),
    .clk_reset_aclk (clk_reset_aclk),
    .areset_aclk    (areset_aclk),
    .front_rst      (front_rst)
  );

  acl_axi_front u_front (
    .aclk            (aclk),
    .aresetn         (aresetn),
    .clk_reset_aclk  (clk_reset_aclk),
    .areset_aclk     (areset_aclk),
    .front_rst       (front_rst),
    .awvalid         (awvalid),
    .awready         (awready),
    .awaddr          (awaddr),
    .wvalid          (wvalid),
    .wready          (wready),
    .wdata           (wdata),
    .wstrb           (wstrb),
    .bvalid          (bvalid),
    .bready          (bready),
    .bresp           (bresp),
    .arvalid         (arvalid),
    .arready         (arready),
    .araddr          (araddr),
    .rvalid          (rvalid),
    .rready          (rready),
    .rdata           (rdata),
    .rresp           (rresp),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .response_toggle (response_toggle),
    .response_error  (response_error),
    .response_data   (response_data),
    .link_open       (link_open)
  );

  acl_regs u_regs (
    .clk                (clk),
    .clk_rst            (clk_rst),
    .clk_hold           (clk_hold),
    .areset_clk         (areset_clk),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_addr       (request_addr),
    .request_wdata      (request_wdata),
    .response_toggle    (response_toggle),
    .response_error     (response_error),
    .response_data      (response_data),
    .link_open          (link_open),
    .start              (start),
    .start_kind         (start_kind),
    .cmd_raw            (cmd_raw),
    .cmd_slice          (cmd_slice),
    .cmd_sram           (cmd_sram),
    .cmd_addr           (cmd_addr),
    .data               (data),
    .engine_busy        (engine_busy),
    .engine_init        (engine_init),
    .engine_respond     (engine_respond),
    .engine_abandoned   (engine_abandoned),
    .data_load          (data_load),
    .data_value         (data_value),
    .read_flags_load    (read_flags_load),
    .read_corr          (read_corr),
    .read_uncorr        (read_uncorr),
    .clear_corr         (clear_corr),
    .clear_uncorr       (clear_uncorr),
    .clear_last         (clear_last),
    .corr_count         (corr_count),
    .uncorr_count       (uncorr_count),
    .last_valid         (last_valid),
    .last_addr          (last_addr),
    .hdr_ready_now      (hdr_ready_now),
    .lookup_enable      (lookup_enable),
    .cfg_key_offset     (cfg_key_offset),
    .cfg_index_pos      (cfg_index_pos),
    .cfg_default_action (cfg_default_action)
  );

  acl_engine u_engine (
    .clk             (clk),
    .clk_rst         (clk_rst),
    .areset_clk      (areset_clk),
    .start           (start),
    .start_kind      (start_kind),
    .cmd_raw         (cmd_raw),
    .cmd_slice       (cmd_slice),
    .cmd_sram        (cmd_sram),
    .cmd_addr        (cmd_addr),
    .data            (data),
    .busy            (engine_busy),
    .init_active     (engine_init),
    .respond         (engine_respond),
    .abandoned       (engine_abandoned),
    .data_load       (data_load),
    .data_value      (data_value),
    .read_flags_load (read_flags_load),
    .read_corr       (read_corr),
    .read_uncorr     (read_uncorr),
    .tok_req         (tok_req),
    .tok_kind        (tok_kind),
    .tok_slice       (tok_slice),
    .tok_sram        (tok_sram),
    .tok_addr        (tok_addr),
    .tok_quarter     (tok_quarter),
    .tok_take        (tok_take),
    .tok_word        (tok_word),
    .tok_wdata       (tok_wdata),
    .tok_done        (tok_done),
    .idx_rd_valid    (idx_rd_valid),
    .idx_rd_data     (idx_rd_data),
    .idx_rd_check    (idx_rd_check),
    .idx_rd_corr     (idx_rd_corr),
    .idx_rd_uncorr   (idx_rd_uncorr),
    .act_rd_valid    (act_rd_valid),
    .act_rd_data     (act_rd_data),
    .act_rd_check    (act_rd_check),
    .act_rd_corr     (act_rd_corr),
    .act_rd_uncorr   (act_rd_uncorr),
    .slc_rd_valid    (slc_rd_valid),
    .slc_rd_quarter  (slc_rd_quarter),
    .slc_rd_data     (slc_rd_data)
  );

  acl_ecc_counters u_counters (
    .clk            (clk),
    .clk_rst        (clk_rst),
    .idx_ecc_corr   (idx_ecc_corr),
    .idx_ecc_uncorr (idx_ecc_uncorr),
    .idx_ecc_addr   (idx_ecc_addr),
    .act_ecc_corr   (act_ecc_corr),
    .act_ecc_uncorr (act_ecc_uncorr),
    .act_ecc_table  (act_ecc_table),
    .act_ecc_addr   (act_ecc_addr),
    .clear_corr     (clear_corr),
    .clear_uncorr   (clear_uncorr),
    .clear_last     (clear_last),
    .corr_count     (corr_count),
    .uncorr_count   (uncorr_count),
    .last_valid     (last_valid),
    .last_addr      (last_addr)
  );

endmodule
