// Index table with its SEC-DED correction. The SRAM captures the address at edge
// 3, the raw word is registered at edge 4 with the chunk sums of its syndrome and
// the corrected word at edge 5, and the key or token of the slot travels beside it
// unchanged.
module acl_index
  import acl_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // slot at edge 2
  input  logic                          lookup_2,
  input  logic                          token_2,
  input  logic [2:0]                    token_kind_2,
  input  logic [1:0]                    token_slice_2,
  input  logic [SRAM_SEL_W-1:0]         token_sram_2,
  input  logic [TABLE_ADDR_W-1:0]       token_addr_2,
  input  logic [1:0]                    token_quarter_2,
  input  logic [KEY_W-1:0]              key_2,
  input  logic [TABLE_ADDR_W-1:0]       index_addr_2,
  input  logic                          index_enable_2,
  input  logic                          index_write_2,
  input  logic [TABLE_ADDR_W-1:0]       index_addr_1,
  input  logic                          index_enable_1,
  input  logic                          index_write_1,
  input  logic [ECC_WORD_W-1:0]         tok_word,

  // slot at edge 5
  output logic                          lookup_5,
  output logic                          token_5,
  output logic [2:0]                    token_kind_5,
  output logic [1:0]                    token_slice_5,
  output logic [SRAM_SEL_W-1:0]         token_sram_5,
  output logic [TABLE_ADDR_W-1:0]       token_addr_5,
  output logic [1:0]                    token_quarter_5,
  output logic [KEY_W-1:0]              key_5,
  output logic [ECC_DATA_W-1:0]         word_5,
  output logic                          error_5,

  // read results and error events (edge 5)
  output logic                          idx_rd_valid,
  output logic [31:0]                   idx_rd_data,
  output logic [6:0]                    idx_rd_check,
  output logic                          idx_rd_corr,
  output logic                          idx_rd_uncorr,
  output logic                          idx_ecc_corr,
  output logic                          idx_ecc_uncorr,
  output logic [TABLE_ADDR_W-1:0]       idx_ecc_addr
);

  localparam logic [2:0] KIND_INDEX_READ = 3'd0;

  // index SRAM
  logic [ECC_WORD_W-1:0] read_word;

  acl_sram_2048x39 u_sram (
    .clk   (clk),
    .ce    (index_enable_1),
    .we    (index_write_1),
    .addr  (index_addr_1),
    .wdata (tok_word),
    .rdata (read_word)
  );

  // slot control, edges 3 to 5
  logic                    lookup_3;
  logic                    token_3;
  logic                    read_3;
  logic [2:0]              token_kind_3;
  logic [1:0]              token_slice_3;
  logic [SRAM_SEL_W-1:0]   token_sram_3;
  logic [TABLE_ADDR_W-1:0] token_addr_3;
  logic [1:0]              token_quarter_3;
  logic [TABLE_ADDR_W-1:0] addr_3;
  logic [KEY_W-1:0]        key_3;

  logic                    lookup_4;
  logic                    token_4;
  logic                    read_4;
  logic [2:0]              token_kind_4;
  logic [1:0]              token_slice_4;
  logic [SRAM_SEL_W-1:0]   token_sram_4;
  logic [TABLE_ADDR_W-1:0] token_addr_4;
  logic [1:0]              token_quarter_4;
  logic [TABLE_ADDR_W-1:0] addr_4;

  // The SRAM takes its address at edge 2 straight from the second select level, so
  // the edge 3 names of the plan's numbering are the same signals as those of edge 2.
  assign lookup_3 = lookup_2;
  assign token_3 = token_2;
  assign read_3 = index_enable_2 & ~index_write_2;
  assign token_kind_3 = token_kind_2;
  assign token_slice_3 = token_slice_2;
  assign token_sram_3 = token_sram_2;
  assign token_addr_3 = token_addr_2;
  assign token_quarter_3 = token_quarter_2;
  assign addr_3 = index_addr_2;
  assign key_3 = key_2;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_4 <= 1'b0;
      token_4 <= 1'b0;
      read_4 <= 1'b0;
      lookup_5 <= 1'b0;
      token_5 <= 1'b0;
    end else begin
      lookup_4 <= lookup_3;
      token_4 <= token_3;
      read_4 <= read_3;
      lookup_5 <= lookup_4;
      token_5 <= token_4;
    end
  end

  always_ff @(posedge clk) begin
    if (token_3) begin
      token_kind_4 <= token_kind_3;
      token_slice_4 <= token_slice_3;
      token_sram_4 <= token_sram_3;
      token_addr_4 <= token_addr_3;
      token_quarter_4 <= token_quarter_3;
    end
    if (token_4) begin
      token_kind_5 <= token_kind_4;
      token_slice_5 <= token_slice_4;
      token_sram_5 <= token_sram_4;
      token_addr_5 <= token_addr_4;
      token_quarter_5 <= token_quarter_4;
    end
  end

  always_ff @(posedge clk) begin
    if (read_3) begin
      addr_4 <= addr_3;
    end
    if (read_4) begin
      idx_ecc_addr <= addr_4;
    end
  end

  logic [KEY_W-1:0] key_4;
  logic             key_clock_4;
  logic             key_clock_5;

  acl_clock_gate u_key_gate_4 (
    .clk     (clk),
    .enable  (lookup_3),
    .scan_en (scan_en),
    .gclk    (key_clock_4)
  );

  acl_clock_gate u_key_gate_5 (
    .clk     (clk),
    .enable  (lookup_4),
    .scan_en (scan_en),
    .gclk    (key_clock_5)
  );

  always_ff @(posedge key_clock_4) begin
    key_4 <= key_3;
  end

  always_ff @(posedge key_clock_5) begin
    key_5 <= key_4;
  end

  // raw word (edge 4)
  // The SRAM drives X after a disabled cycle, so the register loads only after a read.
  // It and the decoder's chunk sums load behind a clock gate, which keeps a load
  // multiplexer off the SRAM output.
  logic [ECC_WORD_W-1:0] raw_4;
  logic                  raw_clock_4;

  acl_clock_gate u_raw_gate_4 (
    .clk     (clk),
    .enable  (read_3),
    .scan_en (scan_en),
    .gclk    (raw_clock_4)
  );

  always_ff @(posedge raw_clock_4) begin
    raw_4 <= read_word;
  end

  // corrected word (edge 5)
  logic [ECC_DATA_W-1:0] data;
  logic                  corrected;
  logic                  uncorrectable;

  acl_ecc_decode u_decode (
    .word_clock    (raw_clock_4),
    .next_word     (read_word),
    .word          (raw_4),
    .data          (data),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  // The corrected word loads behind a clock gate, so that the decode meets no load
  // multiplexer.
  logic word_clock_5;

  acl_clock_gate u_word_gate_5 (
    .clk     (clk),
    .enable  (read_4),
    .scan_en (scan_en),
    .gclk    (word_clock_5)
  );

  always_ff @(posedge word_clock_5) begin
    word_5 <= data;
    idx_rd_check <= raw_4[ECC_WORD_W-1:ECC_DATA_W];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      idx_ecc_corr <= 1'b0;
      idx_ecc_uncorr <= 1'b0;
      idx_rd_valid <= 1'b0;
      error_5 <= 1'b0;
    end else begin
      idx_ecc_corr <= read_4 & corrected;
      idx_ecc_uncorr <= read_4 & uncorrectable;
      idx_rd_valid <= token_4 & (token_kind_4 == KIND_INDEX_READ);
      error_5 <= lookup_4 & uncorrectable;
    end
  end

  assign idx_rd_data = word_5;
  assign idx_rd_corr = idx_ecc_corr;
  assign idx_rd_uncorr = idx_ecc_uncorr;

endmodule
