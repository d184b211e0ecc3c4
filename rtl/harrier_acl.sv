// HARRIER-ACL top level with the lookup pipeline, four slices, control and bus ranks
module harrier_acl
  import acl_pkg::*;
(
  input  logic                   clk,
  input  logic                   aclk,
  input  logic                   rst_n,
  input  logic                   aresetn,

  // header port
  input  logic                   hdr_valid,
  input  logic [HDR_W-1:0]       hdr_key,
  output logic                   hdr_ready,

  // result port
  output logic                   res_valid,
  output logic                   res_hit,
  output logic                   res_error,
  output logic [RULE_W-1:0]      res_rule,
  output logic [ACTION_W-1:0]    res_action,

  // packet buffer write bus
  input  logic [1087:0]          pkt_wr_in,
  output logic [1087:0]          pkt_wr_out,

  // AXI4-Lite slave
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [15:0]            s_axi_awaddr,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [15:0]            s_axi_araddr,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,

  // test
  input  logic                   scan_en,
  input  logic [71:0]            scan_in,
  output logic [71:0]            scan_out
);

  // The top's own chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in[7:0];
  assign scan_out[7:0] = '0;

  // packet buffer bus, south rank then north rank
  logic [1087:0] bus_middle;

  acl_bus_rank u_bus_south (
    .clk (clk),
    .d   (pkt_wr_in),
    .q   (bus_middle)
  );

  acl_bus_rank u_bus_north (
    .clk (clk),
    .d   (bus_middle),
    .q   (pkt_wr_out)
  );

  // register block and table access engine
  logic                          clk_hold;
  logic                          clk_rst;
  logic                          slice_rst_n;
  logic                          lookup_enable;
  logic [15:0][5:0]              cfg_key_offset;
  logic [TABLE_ADDR_W-1:0][8:0]  cfg_index_pos;
  logic [ACTION_W-1:0]           cfg_default_action;
  logic                          tok_req;
  logic [2:0]                    tok_kind;
  logic [1:0]                    tok_slice;
  logic [SRAM_SEL_W-1:0]         tok_sram;
  logic [TABLE_ADDR_W-1:0]       tok_addr;
  logic [1:0]                    tok_quarter;
  logic                          tok_take;
  logic [ECC_WORD_W-1:0]         tok_word;
  logic [WORD_W-1:0]             tok_wdata;
  logic                          tok_done;
  logic                          idx_rd_valid;
  logic [31:0]                   idx_rd_data;
  logic [6:0]                    idx_rd_check;
  logic                          idx_rd_corr;
  logic                          idx_rd_uncorr;
  logic                          act_rd_valid;
  logic [31:0]                   act_rd_data;
  logic [6:0]                    act_rd_check;
  logic                          act_rd_corr;
  logic                          act_rd_uncorr;
  logic                          slc_rd_valid;
  logic [1:0]                    slc_rd_quarter;
  logic [QUARTER_W-1:0]          slc_rd_data;
  logic                          idx_ecc_corr;
  logic                          idx_ecc_uncorr;
  logic [TABLE_ADDR_W-1:0]       idx_ecc_addr;
  logic                          act_ecc_corr;
  logic                          act_ecc_uncorr;
  logic [2:0]                    act_ecc_table;
  logic [TABLE_ADDR_W-1:0]       act_ecc_addr;

  acl_ctrl u_ctrl (
    .clk                (clk),
    .aclk               (aclk),
    .rst_n              (rst_n),
    .aresetn            (aresetn),
    .scan_en            (scan_en),
    .awvalid            (s_axi_awvalid),
    .awready            (s_axi_awready),
    .awaddr             (s_axi_awaddr),
    .wvalid             (s_axi_wvalid),
    .wready             (s_axi_wready),
    .wdata              (s_axi_wdata),
    .wstrb              (s_axi_wstrb),
    .bvalid             (s_axi_bvalid),
    .bready             (s_axi_bready),
    .bresp              (s_axi_bresp),
    .arvalid            (s_axi_arvalid),
    .arready            (s_axi_arready),
    .araddr             (s_axi_araddr),
    .rvalid             (s_axi_rvalid),
    .rready             (s_axi_rready),
    .rdata              (s_axi_rdata),
    .rresp              (s_axi_rresp),
    .clk_hold           (clk_hold),
    .clk_rst            (clk_rst),
    .slice_rst_n        (slice_rst_n),
    .lookup_enable      (lookup_enable),
    .hdr_ready_now      (hdr_ready),
    .cfg_key_offset     (cfg_key_offset),
    .cfg_index_pos      (cfg_index_pos),
    .cfg_default_action (cfg_default_action),
    .tok_req            (tok_req),
    .tok_kind           (tok_kind),
    .tok_slice          (tok_slice),
    .tok_sram           (tok_sram),
    .tok_addr           (tok_addr),
    .tok_quarter        (tok_quarter),
    .tok_take           (tok_take),
    .tok_word           (tok_word),
    .tok_wdata          (tok_wdata),
    .tok_done           (tok_done),
    .idx_rd_valid       (idx_rd_valid),
    .idx_rd_data        (idx_rd_data),
    .idx_rd_check       (idx_rd_check),
    .idx_rd_corr        (idx_rd_corr),
    .idx_rd_uncorr      (idx_rd_uncorr),
    .act_rd_valid       (act_rd_valid),
    .act_rd_data        (act_rd_data),
    .act_rd_check       (act_rd_check),
    .act_rd_corr        (act_rd_corr),
    .act_rd_uncorr      (act_rd_uncorr),
    .slc_rd_valid       (slc_rd_valid),
    .slc_rd_quarter     (slc_rd_quarter),
    .slc_rd_data        (slc_rd_data),
    .idx_ecc_corr       (idx_ecc_corr),
    .idx_ecc_uncorr     (idx_ecc_uncorr),
    .idx_ecc_addr       (idx_ecc_addr),
    .act_ecc_corr       (act_ecc_corr),
    .act_ecc_uncorr     (act_ecc_uncorr),
    .act_ecc_table      (act_ecc_table),
    .act_ecc_addr       (act_ecc_addr)
  );

  // hdr_ready, credits and token entry
  logic                          key_take;
  logic                          dispatch_take;
  logic                          lookup_5;
  logic                          error_5;
  logic [ECC_DATA_W-1:0]         word_5;

  acl_ready u_ready (
    .clk           (clk),
    .reset         (clk_rst),
    .clk_hold      (clk_hold),
    .lookup_enable (lookup_enable),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .key_take      (key_take),
    .tok_req       (tok_req),
    .tok_take      (tok_take),
    .lookup_5      (lookup_5),
    .error_5       (error_5),
    .word_5        (word_5),
    .dispatch_take (dispatch_take)
  );

  // key builder (edges 0 to 2)
  logic                          lookup_2;
  logic                          token_2;
  logic [2:0]                    token_kind_2;
  logic [1:0]                    token_slice_2;
  logic [SRAM_SEL_W-1:0]         token_sram_2;
  logic [TABLE_ADDR_W-1:0]       token_addr_2;
  logic [1:0]                    token_quarter_2;
  logic [KEY_W-1:0]              key_2;
  logic [TABLE_ADDR_W-1:0]       index_addr_2;
  logic                          index_enable_2;
  logic                          index_write_2;
  logic [TABLE_ADDR_W-1:0]       index_addr_1;
  logic                          index_enable_1;
  logic                          index_write_1;

  acl_key_builder u_key (
    .clk             (clk),
    .reset           (clk_rst),
    .scan_en         (scan_en),
    .hdr_ready       (hdr_ready),
    .key_take        (key_take),
    .hdr_key         (hdr_key),
    .token_offer     (tok_req),
    .token_take      (tok_take),
    .token_kind      (tok_kind),
    .token_slice     (tok_slice),
    .token_sram      (tok_sram),
    .token_addr      (tok_addr),
    .token_quarter   (tok_quarter),
    .cfg_key_offset  (cfg_key_offset),
    .cfg_index_pos   (cfg_index_pos),
    .lookup_2        (lookup_2),
    .token_2         (token_2),
    .token_kind_2    (token_kind_2),
    .token_slice_2   (token_slice_2),
    .token_sram_2    (token_sram_2),
    .token_addr_2    (token_addr_2),
    .token_quarter_2 (token_quarter_2),
    .key_2           (key_2),
    .index_addr_2    (index_addr_2),
    .index_enable_2  (index_enable_2),
    .index_write_2   (index_write_2),
    .index_addr_1    (index_addr_1),
    .index_enable_1  (index_enable_1),
    .index_write_1   (index_write_1)
  );

  // index table (edges 3 to 5)
  logic                          token_5;
  logic [2:0]                    token_kind_5;
  logic [1:0]                    token_slice_5;
  logic [SRAM_SEL_W-1:0]         token_sram_5;
  logic [TABLE_ADDR_W-1:0]       token_addr_5;
  logic [1:0]                    token_quarter_5;
  logic [KEY_W-1:0]              key_5;

  acl_index u_index (
    .clk             (clk),
    .reset           (clk_rst),
    .scan_en         (scan_en),
    .lookup_2        (lookup_2),
    .token_2         (token_2),
    .token_kind_2    (token_kind_2),
    .token_slice_2   (token_slice_2),
    .token_sram_2    (token_sram_2),
    .token_addr_2    (token_addr_2),
    .token_quarter_2 (token_quarter_2),
    .key_2           (key_2),
    .index_addr_2    (index_addr_2),
    .index_enable_2  (index_enable_2),
    .index_write_2   (index_write_2),
    .index_addr_1    (index_addr_1),
    .index_enable_1  (index_enable_1),
    .index_write_1   (index_write_1),
    .tok_word        (tok_word),
    .lookup_5        (lookup_5),
    .token_5         (token_5),
    .token_kind_5    (token_kind_5),
    .token_slice_5   (token_slice_5),
    .token_sram_5    (token_sram_5),
    .token_addr_5    (token_addr_5),
    .token_quarter_5 (token_quarter_5),
    .key_5           (key_5),
    .word_5          (word_5),
    .error_5         (error_5),
    .idx_rd_valid    (idx_rd_valid),
    .idx_rd_data     (idx_rd_data),
    .idx_rd_check    (idx_rd_check),
    .idx_rd_corr     (idx_rd_corr),
    .idx_rd_uncorr   (idx_rd_uncorr),
    .idx_ecc_corr    (idx_ecc_corr),
    .idx_ecc_uncorr  (idx_ecc_uncorr),
    .idx_ecc_addr    (idx_ecc_addr)
  );

  // issue queue
  localparam int QUEUE_W = 2 + ECC_DATA_W + KEY_W;

  logic                          queue_write;
  logic [QUEUE_W-1:0]            queue_write_data;
  logic                          queue_pop;
  logic [QUEUE_W-1:0]            queue_head;
  logic                          queue_empty;

  acl_issue_queue #(
    .WIDTH (QUEUE_W)
  ) u_queue (
    .clk        (clk),
    .reset      (clk_rst),
    .scan_en    (scan_en),
    .write      (queue_write),
    .write_data (queue_write_data),
    .pop        (queue_pop),
    .head_data  (queue_head),
    .empty      (queue_empty)
  );

  // dispatch and chain sequencer (edge 6)
  logic [SLICES-1:0]                  lk_valid;
  logic [SLICES-1:0][BUCKET_W-1:0]    lk_bucket;
  logic [SLICES-1:0][KEY_W-1:0]       lk_key;
  logic [SLICES-1:0]                  ta_valid;
  logic [SLICES-1:0]                  ta_write;
  logic [SLICES-1:0][SRAM_SEL_W-1:0]  ta_sram;
  logic [SLICES-1:0][BUCKET_W-1:0]    ta_addr;
  logic [SLICES-1:0][1:0]             ta_quarter;
  logic [SLICES-1:0][WORD_W-1:0]      ta_wdata;
  logic                               lookup_6;
  logic                               first_6;
  logic                               last_6;
  logic                               error_6;
  logic                               token_6;
  logic [2:0]                         token_kind_6;
  logic [SRAM_SEL_W-1:0]              token_sram_6;
  logic [TABLE_ADDR_W-1:0]            token_addr_6;
  logic [1:0]                         token_quarter_6;

  acl_dispatch u_dispatch (
    .clk              (clk),
    .reset            (clk_rst),
    .scan_en          (scan_en),
    .lookup_5         (lookup_5),
    .token_5          (token_5),
    .token_kind_5     (token_kind_5),
    .token_slice_5    (token_slice_5),
    .token_sram_5     (token_sram_5),
    .token_addr_5     (token_addr_5),
    .token_quarter_5  (token_quarter_5),
    .key_5            (key_5),
    .word_5           (word_5),
    .error_5          (error_5),
    .queue_write      (queue_write),
    .queue_write_data (queue_write_data),
    .queue_pop        (queue_pop),
    .queue_head       (queue_head),
    .queue_empty      (queue_empty),
    .dispatch_take    (dispatch_take),
    .tok_wdata        (tok_wdata),
    .lk_valid         (lk_valid),
    .lk_bucket        (lk_bucket),
    .lk_key           (lk_key),
    .ta_valid         (ta_valid),
    .ta_write         (ta_write),
    .ta_sram          (ta_sram),
    .ta_addr          (ta_addr),
    .ta_quarter       (ta_quarter),
    .ta_wdata         (ta_wdata),
    .lookup_6         (lookup_6),
    .first_6          (first_6),
    .last_6           (last_6),
    .error_6          (error_6),
    .token_6          (token_6),
    .token_kind_6     (token_kind_6),
    .token_sram_6     (token_sram_6),
    .token_addr_6     (token_addr_6),
    .token_quarter_6  (token_quarter_6)
  );

  // slices (edges 7 to 13)
  logic [SLICES-1:0]                  ta_rvalid;
  logic [SLICES-1:0][QUARTER_W-1:0]   ta_rdata;
  logic [SLICES-1:0]                  sr_valid;
  logic [SLICES-1:0]                  sr_hit;
  logic [SLICES-1:0][PRIO_W-1:0]      sr_prio;
  logic [SLICES-1:0][ENTRY_W-1:0]     sr_entry;
  logic [SLICES-1:0][BUCKET_W-1:0]    sr_bucket;

  acl_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[8 + 16 * 0 +: 16]),
    .scan_out   (scan_out[8 + 16 * 0 +: 16]),
    .lk_valid   (lk_valid[0]),
    .lk_bucket  (lk_bucket[0]),
    .lk_key     (lk_key[0]),
    .ta_valid   (ta_valid[0]),
    .ta_write   (ta_write[0]),
    .ta_sram    (ta_sram[0]),
    .ta_addr    (ta_addr[0]),
    .ta_quarter (ta_quarter[0]),
    .ta_wdata   (ta_wdata[0]),
    .ta_rvalid  (ta_rvalid[0]),
    .ta_rdata   (ta_rdata[0]),
    .sr_valid   (sr_valid[0]),
    .sr_hit     (sr_hit[0]),
    .sr_prio    (sr_prio[0]),
    .sr_entry   (sr_entry[0]),
    .sr_bucket  (sr_bucket[0])
  );

  acl_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[8 + 16 * 1 +: 16]),
    .scan_out   (scan_out[8 + 16 * 1 +: 16]),
    .lk_valid   (lk_valid[1]),
    .lk_bucket  (lk_bucket[1]),
    .lk_key     (lk_key[1]),
    .ta_valid   (ta_valid[1]),
    .ta_write   (ta_write[1]),
    .ta_sram    (ta_sram[1]),
    .ta_addr    (ta_addr[1]),
    .ta_quarter (ta_quarter[1]),
    .ta_wdata   (ta_wdata[1]),
    .ta_rvalid  (ta_rvalid[1]),
    .ta_rdata   (ta_rdata[1]),
    .sr_valid   (sr_valid[1]),
    .sr_hit     (sr_hit[1]),
    .sr_prio    (sr_prio[1]),
    .sr_entry   (sr_entry[1]),
    .sr_bucket  (sr_bucket[1])
  );

  acl_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[8 + 16 * 2 +: 16]),
    .scan_out   (scan_out[8 + 16 * 2 +: 16]),
    .lk_valid   (lk_valid[2]),
    .lk_bucket  (lk_bucket[2]),
    .lk_key     (lk_key[2]),
    .ta_valid   (ta_valid[2]),
    .ta_write   (ta_write[2]),
    .ta_sram    (ta_sram[2]),
    .ta_addr    (ta_addr[2]),
    .ta_quarter (ta_quarter[2]),
    .ta_wdata   (ta_wdata[2]),
    .ta_rvalid  (ta_rvalid[2]),
    .ta_rdata   (ta_rdata[2]),
    .sr_valid   (sr_valid[2]),
    .sr_hit     (sr_hit[2]),
    .sr_prio    (sr_prio[2]),
    .sr_entry   (sr_entry[2]),
    .sr_bucket  (sr_bucket[2])
  );

  acl_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[8 + 16 * 3 +: 16]),
    .scan_out   (scan_out[8 + 16 * 3 +: 16]),
    .lk_valid   (lk_valid[3]),
    .lk_bucket  (lk_bucket[3]),
    .lk_key     (lk_key[3]),
    .ta_valid   (ta_valid[3]),
    .ta_write   (ta_write[3]),
    .ta_sram    (ta_sram[3]),
    .ta_addr    (ta_addr[3]),
    .ta_quarter (ta_quarter[3]),
    .ta_wdata   (ta_wdata[3]),
    .ta_rvalid  (ta_rvalid[3]),
    .ta_rdata   (ta_rdata[3]),
    .sr_valid   (sr_valid[3]),
    .sr_hit     (sr_hit[3]),
    .sr_prio    (sr_prio[3]),
    .sr_entry   (sr_entry[3]),
    .sr_bucket  (sr_bucket[3])
  );

  // merge and chain accumulation (edges 14 to 16)
  logic                               lookup_16;
  logic                               last_16;
  logic                               error_16;
  logic                               found_16;
  logic [RULE_W-1:0]                  rule_16;
  logic                               token_16;
  logic [2:0]                         token_kind_16;
  logic [SRAM_SEL_W-1:0]              token_sram_16;
  logic [TABLE_ADDR_W-1:0]            token_addr_16;

  acl_merge u_merge (
    .clk             (clk),
    .reset           (clk_rst),
    .scan_en         (scan_en),
    .lookup_6        (lookup_6),
    .first_6         (first_6),
    .last_6          (last_6),
    .error_6         (error_6),
    .token_6         (token_6),
    .token_kind_6    (token_kind_6),
    .token_sram_6    (token_sram_6),
    .token_addr_6    (token_addr_6),
    .token_quarter_6 (token_quarter_6),
    .sr_valid        (sr_valid),
    .sr_hit          (sr_hit),
    .sr_prio         (sr_prio),
    .sr_entry        (sr_entry),
    .sr_bucket       (sr_bucket),
    .ta_rvalid       (ta_rvalid),
    .ta_rdata        (ta_rdata),
    .slc_rd_valid    (slc_rd_valid),
    .slc_rd_quarter  (slc_rd_quarter),
    .slc_rd_data     (slc_rd_data),
    .lookup_16       (lookup_16),
    .last_16         (last_16),
    .error_16        (error_16),
    .found_16        (found_16),
    .rule_16         (rule_16),
    .token_16        (token_16),
    .token_kind_16   (token_kind_16),
    .token_sram_16   (token_sram_16),
    .token_addr_16   (token_addr_16)
  );

  // rule index and action tables (edges 17 to 19)
  logic                               result_19;
  logic                               hit_19;
  logic                               error_19;
  logic [RULE_W-1:0]                  rule_19;
  logic                               read_19;
  logic [2:0]                         table_19;
  logic [TABLE_ADDR_W-1:0]            addr_19;
  logic                               token_19;
  logic [2:0]                         token_kind_19;
  logic [ECC_DATA_W-1:0]              action_19;
  logic [ECC_CHECK_W-1:0]             check_19;
  logic                               corrected_19;
  logic                               uncorrectable_19;

  acl_action u_action (
    .clk              (clk),
    .reset            (clk_rst),
    .scan_en          (scan_en),
    .lookup_16        (lookup_16),
    .last_16          (last_16),
    .error_16         (error_16),
    .found_16         (found_16),
    .rule_16          (rule_16),
    .token_16         (token_16),
    .token_kind_16    (token_kind_16),
    .token_sram_16    (token_sram_16),
    .token_addr_16    (token_addr_16),
    .tok_word         (tok_word),
    .result_19        (result_19),
    .hit_19           (hit_19),
    .error_19         (error_19),
    .rule_19          (rule_19),
    .read_19          (read_19),
    .table_19         (table_19),
    .addr_19          (addr_19),
    .token_19         (token_19),
    .token_kind_19    (token_kind_19),
    .action_19        (action_19),
    .check_19         (check_19),
    .corrected_19     (corrected_19),
    .uncorrectable_19 (uncorrectable_19)
  );

  // result register (edge 20)
  acl_result u_result (
    .clk                (clk),
    .reset              (clk_rst),
    .scan_en            (scan_en),
    .result_19          (result_19),
    .hit_19             (hit_19),
    .error_19           (error_19),
    .rule_19            (rule_19),
    .read_19            (read_19),
    .table_19           (table_19),
    .addr_19            (addr_19),
    .token_19           (token_19),
    .token_kind_19      (token_kind_19),
    .action_19          (action_19),
    .check_19           (check_19),
    .corrected_19       (corrected_19),
    .uncorrectable_19   (uncorrectable_19),
    .cfg_default_action (cfg_default_action),
    .res_valid          (res_valid),
    .res_hit            (res_hit),
    .res_error          (res_error),
    .res_rule           (res_rule),
    .res_action         (res_action),
    .tok_done           (tok_done),
    .act_rd_valid       (act_rd_valid),
    .act_rd_data        (act_rd_data),
    .act_rd_check       (act_rd_check),
    .act_rd_corr        (act_rd_corr),
    .act_rd_uncorr      (act_rd_uncorr),
    .act_ecc_corr       (act_ecc_corr),
    .act_ecc_uncorr     (act_ecc_uncorr),
    .act_ecc_table      (act_ecc_table),
    .act_ecc_addr       (act_ecc_addr)
  );

endmodule
