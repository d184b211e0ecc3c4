// Hardened slice of the classifier: entry and metadata SRAMs, comparators and priority tree.
// A lookup reads bucket lk_bucket from every SRAM, compares each entry with the key and
// returns the best valid hit six edges after the input register. A table access writes or
// reads one SRAM word, and a read returns one 64-bit quarter at the same latency.
// Suffixes _e8 to _e12 name the edge of the top's pipeline at which a register loads.
module acl_slice
  import acl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         lk_valid,
  input  logic [5:0]   lk_bucket,
  input  logic [127:0] lk_key,
  input  logic         ta_valid,
  input  logic         ta_write,
  input  logic [5:0]   ta_sram,
  input  logic [5:0]   ta_addr,
  input  logic [1:0]   ta_quarter,
  input  logic [255:0] ta_wdata,
  output logic         ta_rvalid,
  output logic [63:0]  ta_rdata,
  output logic         sr_valid,
  output logic         sr_hit,
  output logic [11:0]  sr_prio,
  output logic [5:0]   sr_entry,
  output logic [5:0]   sr_bucket
);

  // The scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out = '0;

  // reset pipeline
  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // input register (edge 7)
  logic                  in_lookup;
  logic                  in_access;
  logic                  in_write;
  logic [BUCKET_W-1:0]   in_bucket;
  logic [SRAM_SEL_W-1:0] in_sram;
  logic [BUCKET_W-1:0]   in_addr;
  logic [1:0]            in_quarter;
  logic [KEY_W-1:0]      in_key;
  logic [WORD_W-1:0]     in_wdata;

  // The input valid bits take rst_n itself, so that a slot is refused at every edge that
  // samples rst_n low and accepted at the next one. The output valid bits do the same.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_lookup <= 1'b0;
      in_access <= 1'b0;
    end else begin
      in_lookup <= lk_valid;
      in_access <= ta_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_write <= ta_write;
    in_bucket <= lk_bucket;
    in_sram <= ta_sram;
    in_addr <= ta_addr;
    in_quarter <= ta_quarter;
  end

  // The key and write data registers load in every cycle. A clock gate enabled
  // straight from the pins left no time for the wire within the port budget.
  always_ff @(posedge clk) begin
    in_key <= lk_key;
    in_wdata <= ta_wdata;
  end

  // band control pipeline (edges 8 to 12)
  logic                lookup_e8;
  logic                lookup_e9;
  logic                lookup_e10;
  logic                lookup_e11;
  logic                lookup_e12;
  logic                read_e8;
  logic                read_e9;
  logic                read_e10;
  logic                read_e11;
  logic                read_e12;
  logic [BUCKET_W-1:0] bucket_e8;
  logic [BUCKET_W-1:0] bucket_e9;
  logic [BUCKET_W-1:0] bucket_e10;
  logic [BUCKET_W-1:0] bucket_e11;
  logic [BUCKET_W-1:0] bucket_e12;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_e8 <= 1'b0;
      lookup_e9 <= 1'b0;
      lookup_e10 <= 1'b0;
      lookup_e11 <= 1'b0;
      lookup_e12 <= 1'b0;
      read_e8 <= 1'b0;
      read_e9 <= 1'b0;
      read_e10 <= 1'b0;
      read_e11 <= 1'b0;
      read_e12 <= 1'b0;
    end else begin
      lookup_e8 <= in_lookup;
      lookup_e9 <= lookup_e8;
      lookup_e10 <= lookup_e9;
      lookup_e11 <= lookup_e10;
      lookup_e12 <= lookup_e11;
      read_e8 <= in_access & ~in_write;
      read_e9 <= read_e8;
      read_e10 <= read_e9;
      read_e11 <= read_e10;
      read_e12 <= read_e11;
    end
  end

  always_ff @(posedge clk) begin
    if (in_lookup) begin
      bucket_e8 <= in_bucket;
    end
    if (lookup_e8) begin
      bucket_e9 <= bucket_e8;
    end
    if (lookup_e9) begin
      bucket_e10 <= bucket_e9;
    end
    if (lookup_e10) begin
      bucket_e11 <= bucket_e10;
    end
    if (lookup_e11) begin
      bucket_e12 <= bucket_e11;
    end
  end

  // entry SRAM channels
  logic [ENTRIES-1:0]                    entry_ce;
  logic [ENTRIES-1:0]                    entry_we;
  logic [ENTRIES-1:0][WORD_W-1:0]        entry_rdata;
  logic [CHANNELS-1:0][BUCKET_W-1:0]     channel_addr;
  logic [CHANNELS-1:0][WORD_W-1:0]       channel_wdata;
  logic [CHANNELS-1:0][QUARTER_W-1:0]    channel_rdata;
  logic [ENTRIES-1:0]                    match;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    localparam int FIRST = 2 * SRAM_ROWS * c;
    localparam int COUNT = (ENTRIES - FIRST < 2 * SRAM_ROWS) ? ENTRIES - FIRST : 2 * SRAM_ROWS;

    acl_slice_channel #(
      .CHANNEL (c)
    ) u_channel (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .in_lookup  (in_lookup),
      .in_access  (in_access),
      .in_write   (in_write),
      .in_sram    (in_sram),
      .in_addr    (in_addr),
      .in_bucket  (in_bucket),
      .in_quarter (in_quarter),
      .in_key     (in_key),
      .in_wdata   (in_wdata),
      .sram_ce    (entry_ce[FIRST +: COUNT]),
      .sram_we    (entry_we[FIRST +: COUNT]),
      .sram_addr  (channel_addr[c]),
      .sram_wdata (channel_wdata[c]),
      .sram_rdata (entry_rdata[FIRST +: COUNT]),
      .match      (match[FIRST +: COUNT]),
      .rdata      (channel_rdata[c])
    );
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam int CHANNEL = e / (2 * SRAM_ROWS);

    acl_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (entry_ce[e]),
      .we    (entry_we[e]),
      .addr  (channel_addr[CHANNEL]),
      .wdata (channel_wdata[CHANNEL]),
      .rdata (entry_rdata[e])
    );
  end

  // metadata SRAMs in the band
  logic [META_SRAMS-1:0]              meta_ce;
  logic [META_SRAMS-1:0]              meta_we;
  logic [BUCKET_W-1:0]                meta_addr;
  logic [WORD_W-1:0]                  meta_wdata;
  logic [META_SRAMS-1:0][WORD_W-1:0]  meta_word;
  logic [ENTRIES-1:0][PRIO_W-1:0]     meta_prio;
  logic [ENTRIES-1:0]                 meta_valid;
  logic [QUARTER_W-1:0]               meta_rdata;

  acl_slice_meta u_meta (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_lookup  (in_lookup),
    .in_access  (in_access),
    .in_write   (in_write),
    .in_sram    (in_sram),
    .in_addr    (in_addr),
    .in_bucket  (in_bucket),
    .in_quarter (in_quarter),
    .in_wdata   (in_wdata),
    .sram_ce    (meta_ce),
    .sram_we    (meta_we),
    .sram_addr  (meta_addr),
    .sram_wdata (meta_wdata),
    .sram_rdata (meta_word),
    .prio       (meta_prio),
    .valid      (meta_valid),
    .rdata      (meta_rdata)
  );

  for (genvar m = 0; m < META_SRAMS; m++) begin : g_meta
    acl_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (meta_ce[m]),
      .we    (meta_we[m]),
      .addr  (meta_addr),
      .wdata (meta_wdata),
      .rdata (meta_word[m])
    );
  end

  // priority tree (edges 11 and 12)
  logic                tree_hit;
  logic [ENTRY_W-1:0]  tree_entry;
  logic [PRIO_W-1:0]   tree_prio;

  acl_slice_tree u_tree (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .lookup_e10  (lookup_e10),
    .lookup_e11  (lookup_e11),
    .match       (match),
    .prio        (meta_prio),
    .valid       (meta_valid),
    .hit         (tree_hit),
    .entry       (tree_entry),
    .winner_prio (tree_prio)
  );

  // read data band select (edges 11 and 12)
  logic [QUARTER_W-1:0] read_rdata;

  acl_slice_readback u_readback (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_e10      (read_e10),
    .read_e11      (read_e11),
    .channel_rdata (channel_rdata),
    .meta_rdata    (meta_rdata),
    .rdata         (read_rdata)
  );

  // output register (edge 13)
  logic result_clock;
  logic rdata_clock;

  always_ff @(posedge clk) begin
    if (!rst_n || reset) begin
      sr_valid <= 1'b0;
      sr_hit <= 1'b0;
      ta_rvalid <= 1'b0;
    end else begin
      sr_valid <= lookup_e12;
      sr_hit <= lookup_e12 & tree_hit;
      ta_rvalid <= read_e12;
    end
  end

  // These gated registers are reset, so the reset also opens their gates
  acl_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (lookup_e12 | reset),
    .scan_en (scan_en),
    .gclk    (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (reset) begin
      sr_prio <= '0;
      sr_entry <= '0;
      sr_bucket <= '0;
    end else begin
      sr_prio <= tree_prio;
      sr_entry <= tree_entry;
      sr_bucket <= bucket_e12;
    end
  end

  acl_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (read_e12 | reset),
    .scan_en (scan_en),
    .gclk    (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    if (reset) begin
      ta_rdata <= '0;
    end else begin
      ta_rdata <= read_rdata;
    end
  end

endmodule
