// Dispatch register and chain sequencer, which drive the four slices. A slot
// comes from the queue head, or straight from edge 5 when the queue is empty, and
// in every other case the edge 5 slot is written to the queue. A chained lookup
// stays in the register for 1 + max(c) slots, and each slice steps to the next
// bucket while its own chain lasts.
module acl_dispatch
  import acl_pkg::*;
#(
  localparam int QUEUE_W = 2 + ECC_DATA_W + KEY_W
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // slot at edge 5
  input  logic                                 lookup_5,
  input  logic                                 token_5,
  input  logic [2:0]                           token_kind_5,
  input  logic [1:0]                           token_slice_5,
  input  logic [SRAM_SEL_W-1:0]                token_sram_5,
  input  logic [TABLE_ADDR_W-1:0]              token_addr_5,
  input  logic [1:0]                           token_quarter_5,
  input  logic [KEY_W-1:0]                     key_5,
  input  logic [ECC_DATA_W-1:0]                word_5,
  input  logic                                 error_5,

  // issue queue
  output logic                                 queue_write,
  output logic [QUEUE_W-1:0]                   queue_write_data,
  output logic                                 queue_pop,
  input  logic [QUEUE_W-1:0]                   queue_head,
  input  logic                                 queue_empty,

  // a slot left the queue or the bypass for the dispatch register
  output logic                                 dispatch_take,

  // slice write data from the table access engine
  input  logic [WORD_W-1:0]                    tok_wdata,

  // slice drive (edge 6)
  output logic [SLICES-1:0]                    lk_valid,
  output logic [SLICES-1:0][BUCKET_W-1:0]      lk_bucket,
  output logic [KEY_W-1:0]                     lk_key,
  output logic [SLICES-1:0]                    ta_valid,
  output logic                                 ta_write,
  output logic [SRAM_SEL_W-1:0]                ta_sram,
  output logic [BUCKET_W-1:0]                  ta_addr,
  output logic [1:0]                           ta_quarter,
  output logic [WORD_W-1:0]                    ta_wdata,

  // slot control at edge 6
  output logic                                 lookup_6,
  output logic                                 first_6,
  output logic                                 last_6,
  output logic                                 error_6,
  output logic                                 token_6,
  output logic [2:0]                           token_kind_6,
  output logic [SRAM_SEL_W-1:0]                token_sram_6,
  output logic [TABLE_ADDR_W-1:0]              token_addr_6,
  output logic [1:0]                           token_quarter_6
);

  localparam logic [2:0] KIND_SLICE_READ = 3'd4;
  localparam logic [2:0] KIND_SLICE_WRITE = 3'd5;
  localparam logic [2:0] KIND_INIT = 3'd7;

  // A queue entry holds the token flag, the index error, the index word and the key.
  // A token keeps its fields in the word.
  logic [ECC_DATA_W-1:0] slot_word_5;

  assign slot_word_5 = token_5 ? {8'd0, token_kind_5, token_slice_5, token_sram_5, token_addr_5, token_quarter_5} : word_5;
  assign queue_write_data = {token_5, error_5, slot_word_5, key_5};

  // source of a new slot: the queue head, else the edge 5 slot
  logic [SLICES-1:0][CHAIN_W-1:0] remain_6;
  logic                           chain;
  logic                           take_head;
  logic                           take_bypass;
  logic                           source_lookup;
  logic                           source_token;
  logic                           source_error;
  logic [ECC_DATA_W-1:0]          source_word;
  logic [KEY_W-1:0]               source_key;
  logic [2:0]                     source_kind;
  logic [1:0]                     source_slice;
  logic [SRAM_SEL_W-1:0]          source_sram;
  logic [TABLE_ADDR_W-1:0]        source_addr;
  logic [1:0]                     source_quarter;

  assign chain = lookup_6 & ~last_6;
  assign take_head = ~chain & ~queue_empty;
  assign take_bypass = ~chain & queue_empty & (lookup_5 | token_5);
  assign queue_pop = take_head;
  assign queue_write = (lookup_5 | token_5) & ~take_bypass;
  assign dispatch_take = take_head | take_bypass;

  always_comb begin
    if (take_head) begin
      source_token = queue_head[QUEUE_W-1];
      source_lookup = ~queue_head[QUEUE_W-1];
      source_error = queue_head[QUEUE_W-2];
      source_word = queue_head[KEY_W +: ECC_DATA_W];
      source_key = queue_head[KEY_W-1:0];
    end else begin
      source_token = token_5;
      source_lookup = lookup_5;
      source_error = error_5;
      source_word = slot_word_5;
      source_key = key_5;
    end
    {source_kind, source_slice, source_sram, source_addr, source_quarter} = source_word[23:0];
  end

  // lookup slots
  // A lookup whose index word was uncorrectable takes one slot and reads no slice.
  logic source_reads;
  logic key_clock;

  assign source_reads = dispatch_take & source_lookup & ~source_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_6 <= 1'b0;
      first_6 <= 1'b0;
      error_6 <= 1'b0;
      lk_valid <= '0;
      remain_6 <= '0;
    end else if (chain) begin
      first_6 <= 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        lk_valid[s] <= remain_6[s] != '0;
        if (remain_6[s] != '0) begin
          remain_6[s] <= remain_6[s] - 1'b1;
        end
      end
    end else begin
      lookup_6 <= dispatch_take & source_lookup;
      first_6 <= dispatch_take & source_lookup;
      error_6 <= dispatch_take & source_lookup & source_error;
      for (int s = 0; s < SLICES; s++) begin
        lk_valid[s] <= source_reads;
        remain_6[s] <= source_reads ? source_word[8 * s + BUCKET_W +: CHAIN_W] : '0;
      end
    end
  end

  assign last_6 = (remain_6 == '0);

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (chain) begin
        lk_bucket[s] <= lk_bucket[s] + 1'b1;
      end else if (source_reads) begin
        lk_bucket[s] <= source_word[8 * s +: BUCKET_W];
      end
    end
  end

  acl_clock_gate u_key_gate (
    .clk     (clk),
    .enable  (source_reads),
    .scan_en (scan_en),
    .gclk    (key_clock)
  );

  always_ff @(posedge key_clock) begin
    lk_key <= source_key;
  end

  // token slots
  logic source_slice_access;
  logic source_init;
  logic wdata_clock;

  assign source_init = source_kind == KIND_INIT;
  assign source_slice_access = (source_kind == KIND_SLICE_READ) | (source_kind == KIND_SLICE_WRITE);

  always_ff @(posedge clk) begin
    if (reset) begin
      token_6 <= 1'b0;
      ta_valid <= '0;
    end else begin
      token_6 <= dispatch_take & source_token;
      for (int s = 0; s < SLICES; s++) begin
        ta_valid[s] <= dispatch_take & source_token & (source_init | (source_slice_access & (source_slice == 2'(s))));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_take & source_token) begin
      token_kind_6 <= source_kind;
      token_sram_6 <= source_sram;
      token_addr_6 <= source_addr;
      token_quarter_6 <= source_quarter;
      ta_write <= (source_kind == KIND_SLICE_WRITE) | source_init;
    end
  end

  acl_clock_gate u_wdata_gate (
    .clk     (clk),
    .enable  (dispatch_take & source_token & ((source_kind == KIND_SLICE_WRITE) | source_init)),
    .scan_en (scan_en),
    .gclk    (wdata_clock)
  );

  always_ff @(posedge wdata_clock) begin
    ta_wdata <= tok_wdata;
  end

  assign ta_sram = token_sram_6;
  assign ta_addr = token_addr_6[BUCKET_W-1:0];
  assign ta_quarter = token_quarter_6;

endmodule
