// Dispatch register and chain sequencer, which drive the four slices. A slot
// comes from the queue head, or straight from edge 5 when the queue is empty, and
// in every other case the edge 5 slot is written to the queue. A chained lookup
// stays in the register for 1 + max(c) slots, and each slice steps to the next
// bucket while its own chain lasts. Every slice has its own copy of the registers
// that drive it (g_slice[k]), so that each copy can be placed at its slice's pins.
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
  output logic [SLICES-1:0][KEY_W-1:0]         lk_key,
  output logic [SLICES-1:0]                    ta_valid,
  output logic [SLICES-1:0]                    ta_write,
  output logic [SLICES-1:0][SRAM_SEL_W-1:0]    ta_sram,
  output logic [SLICES-1:0][BUCKET_W-1:0]      ta_addr,
  output logic [SLICES-1:0][1:0]               ta_quarter,
  output logic [SLICES-1:0][WORD_W-1:0]        ta_wdata,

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

  assign take_head = ~chain & ~queue_empty;
  assign take_bypass = ~chain & queue_empty & (lookup_5 | token_5);
  assign queue_pop = take_head;
  assign queue_write = (lookup_5 | token_5) & ~take_bypass;
  assign dispatch_take = take_head | take_bypass;

  // The bypass takes the index word and the token fields straight from their edge 5
  // registers, not through the queue entry's word, to keep token_5 off those paths.
  always_comb begin
    if (take_head) begin
      source_token = queue_head[QUEUE_W-1];
      source_lookup = ~queue_head[QUEUE_W-1];
      source_error = queue_head[QUEUE_W-2];
      source_word = queue_head[KEY_W +: ECC_DATA_W];
      source_key = queue_head[KEY_W-1:0];
      {source_kind, source_slice, source_sram, source_addr, source_quarter} = source_word[23:0];
    end else begin
      source_token = token_5;
      source_lookup = lookup_5;
      source_error = error_5;
      source_word = word_5;
      source_key = key_5;
      {source_kind, source_slice, source_sram, source_addr, source_quarter} = {token_kind_5, token_slice_5, token_sram_5, token_addr_5, token_quarter_5};
    end
  end

  // slot sequence
  // A lookup whose index word was uncorrectable takes one slot and reads no slice.
  logic source_reads;
  logic source_slice_access;
  logic source_init;
  logic source_write;

  assign source_reads = dispatch_take & source_lookup & ~source_error;
  assign source_init = source_kind == KIND_INIT;
  assign source_slice_access = (source_kind == KIND_SLICE_READ) | (source_kind == KIND_SLICE_WRITE);
  assign source_write = (source_kind == KIND_SLICE_WRITE) | source_init;

  // chain always equals lookup_6 & ~last_6. It is a register of its own because it
  // selects the source of every dispatch register.
  logic [SLICES-1:0] source_chained;
  logic [SLICES-1:0] remain_long;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      source_chained[s] = source_word[8 * s + BUCKET_W +: CHAIN_W] != '0;
      remain_long[s] = remain_6[s] > CHAIN_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_6 <= 1'b0;
      first_6 <= 1'b0;
      error_6 <= 1'b0;
      remain_6 <= '0;
      chain <= 1'b0;
    end else if (chain) begin
      first_6 <= 1'b0;
      chain <= |remain_long;
      for (int s = 0; s < SLICES; s++) begin
        if (remain_6[s] != '0) begin
          remain_6[s] <= remain_6[s] - 1'b1;
        end
      end
    end else begin
      lookup_6 <= dispatch_take & source_lookup;
      first_6 <= dispatch_take & source_lookup;
      error_6 <= dispatch_take & source_lookup & source_error;
      chain <= source_reads & |source_chained;
      for (int s = 0; s < SLICES; s++) begin
        remain_6[s] <= source_reads ? source_word[8 * s + BUCKET_W +: CHAIN_W] : '0;
      end
    end
  end

  assign last_6 = (remain_6 == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      token_6 <= 1'b0;
    end else begin
      token_6 <= dispatch_take & source_token;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_take & source_token) begin
      token_kind_6 <= source_kind;
      token_sram_6 <= source_sram;
      token_addr_6 <= source_addr;
      token_quarter_6 <= source_quarter;
    end
  end

  // slice drive, one copy a slice
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    logic                  lookup_valid;
    logic [BUCKET_W-1:0]   bucket;
    logic [KEY_W-1:0]      key;
    logic                  access_valid;
    logic                  access_write;
    logic [SRAM_SEL_W-1:0] access_sram;
    logic [BUCKET_W-1:0]   access_addr;
    logic [1:0]            access_quarter;
    logic [WORD_W-1:0]     access_wdata;
    logic                  key_clock;
    logic                  wdata_clock;

    always_ff @(posedge clk) begin
      if (reset) begin
        lookup_valid <= 1'b0;
        access_valid <= 1'b0;
      end else begin
        lookup_valid <= chain ? (remain_6[k] != '0) : source_reads;
        access_valid <= dispatch_take & source_token & (source_init | (source_slice_access & (source_slice == 2'(k))));
      end
    end

    always_ff @(posedge clk) begin
      if (chain) begin
        bucket <= bucket + 1'b1;
      end else if (source_reads) begin
        bucket <= source_word[8 * k +: BUCKET_W];
      end
    end

    acl_clock_gate u_key_gate (
      .clk     (clk),
      .enable  (source_reads),
      .scan_en (scan_en),
      .gclk    (key_clock)
    );

    always_ff @(posedge key_clock) begin
      key <= source_key;
    end

    always_ff @(posedge clk) begin
      if (dispatch_take & source_token) begin
        access_write <= source_write;
        access_sram <= source_sram;
        access_addr <= source_addr[BUCKET_W-1:0];
        access_quarter <= source_quarter;
      end
    end

    acl_clock_gate u_wdata_gate (
      .clk     (clk),
      .enable  (dispatch_take & source_token & source_write),
      .scan_en (scan_en),
      .gclk    (wdata_clock)
    );

    always_ff @(posedge wdata_clock) begin
      access_wdata <= tok_wdata;
    end

    assign lk_valid[k] = lookup_valid;
    assign lk_bucket[k] = bucket;
    assign lk_key[k] = key;
    assign ta_valid[k] = access_valid;
    assign ta_write[k] = access_write;
    assign ta_sram[k] = access_sram;
    assign ta_addr[k] = access_addr;
    assign ta_quarter[k] = access_quarter;
    assign ta_wdata[k] = access_wdata;
  end

endmodule
