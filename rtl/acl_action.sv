// Rule index, action tables and action word correction.
// The last slot of a lookup brings its rule index from the merge and registers it
// at edge 17 with the table and word it selects. The SRAM captures them at edge 18,
// and the raw word of the table that was read is registered at edge 19, with the
// chunk sums of its syndrome. Action tokens use the same port.
module acl_action
  import acl_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // running best and slot control at edge 16
  input  logic                          lookup_16,
  input  logic                          last_16,
  input  logic                          error_16,
  input  logic                          found_16,
  input  logic [RULE_W-1:0]             rule_16,
  input  logic                          token_16,
  input  logic [2:0]                    token_kind_16,
  input  logic [SRAM_SEL_W-1:0]         token_sram_16,
  input  logic [TABLE_ADDR_W-1:0]       token_addr_16,
  input  logic [ECC_WORD_W-1:0]         tok_word,

  // slot at edge 19 and its corrected action word
  output logic                          result_19,
  output logic                          hit_19,
  output logic                          error_19,
  output logic [RULE_W-1:0]             rule_19,
  output logic                          read_19,
  output logic [2:0]                    table_19,
  output logic [TABLE_ADDR_W-1:0]       addr_19,
  output logic                          token_19,
  output logic [2:0]                    token_kind_19,
  output logic [ECC_DATA_W-1:0]         action_19,
  output logic [ECC_CHECK_W-1:0]        check_19,
  output logic                          corrected_19,
  output logic                          uncorrectable_19
);

  localparam logic [2:0] KIND_ACTION_READ = 3'd2;
  localparam logic [2:0] KIND_ACTION_WRITE = 3'd3;
  localparam logic [2:0] KIND_INIT = 3'd7;

  // rule index, table select and address (edge 17)
  logic                         result;
  logic [RULE_W-1:0]            rule;
  logic                         token_read;
  logic                         token_write;
  logic                         token_init;

  assign result = lookup_16 & last_16;
  assign rule = rule_16;
  assign token_read = token_16 & (token_kind_16 == KIND_ACTION_READ);
  assign token_write = token_16 & (token_kind_16 == KIND_ACTION_WRITE);
  assign token_init = token_16 & (token_kind_16 == KIND_INIT) & ~token_sram_16[5];

  logic                         result_17;
  logic                         hit_17;
  logic                         error_17;
  logic [RULE_W-1:0]            rule_17;
  logic                         read_17;
  logic [2:0]                   table_17;
  logic                         token_17;
  logic [2:0]                   token_kind_17;
  logic [ACTION_TABLES-1:0]     enable_17;
  logic                         write_17;
  logic [TABLE_ADDR_W-1:0]      addr_17;
  logic [ECC_WORD_W-1:0]        wdata_17;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_17 <= 1'b0;
      hit_17 <= 1'b0;
      read_17 <= 1'b0;
      token_17 <= 1'b0;
      enable_17 <= '0;
      write_17 <= 1'b0;
    end else begin
      result_17 <= result;
      hit_17 <= found_16;
      read_17 <= found_16 | token_read;
      token_17 <= token_16;
      for (int t = 0; t < ACTION_TABLES; t++) begin
        enable_17[t] <= (found_16 & (rule[RULE_W-1:TABLE_ADDR_W] == 3'(t)))
                      | ((token_read | token_write) & (token_sram_16 == SRAM_SEL_W'(t)))
                      | token_init;
      end
      write_17 <= token_write | token_init;
    end
  end

  always_ff @(posedge clk) begin
    if (result) begin
      error_17 <= error_16;
    end
    if (token_16) begin
      token_kind_17 <= token_kind_16;
    end
  end

  // The rule, table and address load behind clock gates, so that found_16 meets two
  // gate enables only. A slot holds a lookup or a token, never both, so token_16
  // picks the source of the table and address.
  logic rule_clock;
  logic address_clock;

  acl_clock_gate u_rule_gate (
    .clk     (clk),
    .enable  (found_16),
    .scan_en (scan_en),
    .gclk    (rule_clock)
  );

  acl_clock_gate u_address_gate (
    .clk     (clk),
    .enable  (found_16 | token_16),
    .scan_en (scan_en),
    .gclk    (address_clock)
  );

  always_ff @(posedge rule_clock) begin
    rule_17 <= rule;
  end

  always_ff @(posedge address_clock) begin
    if (token_16) begin
      table_17 <= token_sram_16[2:0];
      addr_17 <= token_addr_16;
    end else begin
      table_17 <= rule[RULE_W-1:TABLE_ADDR_W];
      addr_17 <= rule[TABLE_ADDR_W-1:0];
    end
  end

  // The engine holds tok_word for the whole command; a local copy keeps the wire
  // from the west end off the SRAM setup path.
  always_ff @(posedge clk) begin
    if (token_write | token_init) begin
      wdata_17 <= tok_word;
    end
  end

  // action tables
  logic [ACTION_TABLES-1:0][ECC_WORD_W-1:0] read_word;

  for (genvar t = 0; t < ACTION_TABLES; t++) begin : g_table
    acl_sram_2048x39 u_sram (
      .clk   (clk),
      .ce    (enable_17[t]),
      .we    (write_17),
      .addr  (addr_17),
      .wdata (wdata_17),
      .rdata (read_word[t])
    );
  end

  // slot control (edge 18)
  logic                    result_18;
  logic                    hit_18;
  logic                    error_18;
  logic [RULE_W-1:0]       rule_18;
  logic                    read_18;
  logic [2:0]              table_18;
  logic [TABLE_ADDR_W-1:0] addr_18;
  logic                    token_18;
  logic [2:0]              token_kind_18;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_18 <= 1'b0;
      hit_18 <= 1'b0;
      read_18 <= 1'b0;
      token_18 <= 1'b0;
      result_19 <= 1'b0;
      hit_19 <= 1'b0;
      read_19 <= 1'b0;
      token_19 <= 1'b0;
    end else begin
      result_18 <= result_17;
      hit_18 <= hit_17;
      read_18 <= read_17;
      token_18 <= token_17;
      result_19 <= result_18;
      hit_19 <= hit_18;
      read_19 <= read_18;
      token_19 <= token_18;
    end
  end

  always_ff @(posedge clk) begin
    if (result_17) begin
      error_18 <= error_17;
    end
    if (hit_17) begin
      rule_18 <= rule_17;
    end
    if (read_17) begin
      table_18 <= table_17;
      addr_18 <= addr_17;
    end
    if (token_17) begin
      token_kind_18 <= token_kind_17;
    end
    if (result_18) begin
      error_19 <= error_18;
    end
    if (hit_18) begin
      rule_19 <= rule_18;
    end
    if (read_18) begin
      table_19 <= table_18;
      addr_19 <= addr_18;
    end
    if (token_18) begin
      token_kind_19 <= token_kind_18;
    end
  end

  // raw word of the table that was read (edge 19)
  // The raw word and the decoder's chunk sums load behind a clock gate, so that the
  // SRAM outputs meet the table select and the chunk sums only.
  logic [ECC_WORD_W-1:0] raw_19;
  logic [ECC_WORD_W-1:0] table_word;
  logic                  raw_clock_19;

  always_comb begin
    table_word = '0;
    for (int t = 0; t < ACTION_TABLES; t++) begin
      table_word = table_word | ({ECC_WORD_W{table_18 == 3'(t)}} & read_word[t]);
    end
  end

  acl_clock_gate u_raw_gate_19 (
    .clk     (clk),
    .enable  (read_18),
    .scan_en (scan_en),
    .gclk    (raw_clock_19)
  );

  always_ff @(posedge raw_clock_19) begin
    raw_19 <= table_word;
  end

  // correction, registered by the result stage at edge 20
  acl_ecc_decode u_decode (
    .word_clock    (raw_clock_19),
    .next_word     (table_word),
    .word          (raw_19),
    .data          (action_19),
    .corrected     (corrected_19),
    .uncorrectable (uncorrectable_19)
  );

  assign check_19 = raw_19[ECC_WORD_W-1:ECC_DATA_W];

endmodule
