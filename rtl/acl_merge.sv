// Slot control through the slices, slice result merge and chain accumulation.
// The slices carry no tags, so a fixed pipe of slot control runs beside them from
// edge 7 to 13. The pairwise priority compares of the four slice results are
// registered at edge 15 with the results themselves and their rule indexes. At edge
// 16 the winner of the slot is picked by those compares and held against the best of
// the earlier slots of the same lookup, which every slice result is compared with in
// parallel. The running best carries its rule index, so the action stage only selects.
module acl_merge
  import acl_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // slot control at edge 6
  input  logic                                 lookup_6,
  input  logic                                 first_6,
  input  logic                                 last_6,
  input  logic                                 error_6,
  input  logic                                 token_6,
  input  logic [2:0]                           token_kind_6,
  input  logic [SRAM_SEL_W-1:0]                token_sram_6,
  input  logic [TABLE_ADDR_W-1:0]              token_addr_6,
  input  logic [1:0]                           token_quarter_6,

  // slice outputs (edge 13)
  input  logic [SLICES-1:0]                    sr_valid,
  input  logic [SLICES-1:0]                    sr_hit,
  input  logic [SLICES-1:0][PRIO_W-1:0]        sr_prio,
  input  logic [SLICES-1:0][ENTRY_W-1:0]       sr_entry,
  input  logic [SLICES-1:0][BUCKET_W-1:0]      sr_bucket,
  input  logic [SLICES-1:0]                    ta_rvalid,
  input  logic [SLICES-1:0][QUARTER_W-1:0]     ta_rdata,

  // slice read result (edge 14)
  output logic                                 slc_rd_valid,
  output logic [1:0]                           slc_rd_quarter,
  output logic [QUARTER_W-1:0]                 slc_rd_data,

  // running best and slot control at edge 16
  output logic                                 lookup_16,
  output logic                                 last_16,
  output logic                                 error_16,
  output logic                                 found_16,
  output logic [RULE_W-1:0]                    rule_16,
  output logic                                 token_16,
  output logic [2:0]                           token_kind_16,
  output logic [SRAM_SEL_W-1:0]                token_sram_16,
  output logic [TABLE_ADDR_W-1:0]              token_addr_16
);

  localparam int FIRST_EDGE = 6;
  localparam int LAST_EDGE = 15;
  localparam logic [2:0] KIND_SLICE_READ = 3'd4;

  // slot control pipe, edges 6 to 15
  logic                    lookup    [FIRST_EDGE:LAST_EDGE];
  logic                    first     [FIRST_EDGE:LAST_EDGE];
  logic                    last      [FIRST_EDGE:LAST_EDGE];
  logic                    error     [FIRST_EDGE:LAST_EDGE];
  logic                    token     [FIRST_EDGE:LAST_EDGE];
  logic [2:0]              kind      [FIRST_EDGE:LAST_EDGE];
  logic [SRAM_SEL_W-1:0]   sram      [FIRST_EDGE:LAST_EDGE];
  logic [TABLE_ADDR_W-1:0] addr      [FIRST_EDGE:LAST_EDGE];
  logic [1:0]              quarter   [FIRST_EDGE:LAST_EDGE];

  assign lookup[FIRST_EDGE] = lookup_6;
  assign first[FIRST_EDGE] = first_6;
  assign last[FIRST_EDGE] = last_6;
  assign error[FIRST_EDGE] = error_6;
  assign token[FIRST_EDGE] = token_6;
  assign kind[FIRST_EDGE] = token_kind_6;
  assign sram[FIRST_EDGE] = token_sram_6;
  assign addr[FIRST_EDGE] = token_addr_6;
  assign quarter[FIRST_EDGE] = token_quarter_6;

  for (genvar n = FIRST_EDGE + 1; n <= LAST_EDGE; n++) begin : g_edge
    always_ff @(posedge clk) begin
      if (reset) begin
        lookup[n] <= 1'b0;
        token[n] <= 1'b0;
      end else begin
        lookup[n] <= lookup[n - 1];
        token[n] <= token[n - 1];
      end
    end

    always_ff @(posedge clk) begin
      if (lookup[n - 1]) begin
        first[n] <= first[n - 1];
        last[n] <= last[n - 1];
        error[n] <= error[n - 1];
      end
      if (token[n - 1]) begin
        kind[n] <= kind[n - 1];
        sram[n] <= sram[n - 1];
        addr[n] <= addr[n - 1];
        quarter[n] <= quarter[n - 1];
      end
    end
  end

  // merge input registers (edge 14)
  logic [SLICES-1:0]               hit_14;
  logic [SLICES-1:0][PRIO_W-1:0]   prio_14;
  logic [SLICES-1:0][ENTRY_W-1:0]  entry_14;
  logic [SLICES-1:0][BUCKET_W-1:0] bucket_14;

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_14 <= '0;
    end else begin
      hit_14 <= sr_valid & sr_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (sr_valid[s] & sr_hit[s]) begin
        prio_14[s] <= sr_prio[s];
        entry_14[s] <= sr_entry[s];
        bucket_14[s] <= sr_bucket[s];
      end
    end
  end

  // slice read data (edge 14)
  logic                 slice_read_13;
  logic [QUARTER_W-1:0] read_data;

  assign slice_read_13 = token[13] & (kind[13] == KIND_SLICE_READ);

  always_comb begin
    read_data = '0;
    for (int s = 0; s < SLICES; s++) begin
      read_data = read_data | ({QUARTER_W{ta_rvalid[s]}} & ta_rdata[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slc_rd_valid <= 1'b0;
    end else begin
      slc_rd_valid <= slice_read_13;
    end
  end

  always_ff @(posedge clk) begin
    if (slice_read_13) begin
      slc_rd_quarter <= quarter[13];
      slc_rd_data <= read_data;
    end
  end

  // Compares are built from groups of four bits, which are joined in one step, because
  // synthesis otherwise chains a compare through every bit. The result is {a > b, a == b}.
  function automatic logic [1:0] order(input logic [PRIO_W-1:0] a, input logic [PRIO_W-1:0] b);
    logic [PRIO_W/4-1:0] greater;
    logic [PRIO_W/4-1:0] equal;
    logic                above;
    for (int g = 0; g < PRIO_W / 4; g++) begin
      greater[g] = a[4 * g +: 4] > b[4 * g +: 4];
      equal[g] = a[4 * g +: 4] == b[4 * g +: 4];
    end
    order = {1'b0, &equal};
    for (int g = 0; g < PRIO_W / 4; g++) begin
      above = greater[g];
      for (int h = g + 1; h < PRIO_W / 4; h++) begin
        above = above & equal[h];
      end
      order[1] = order[1] | above;
    end
  endfunction

  // pairwise priority compares (edge 15), where a tie goes to the lower slice
  logic [SLICES-1:0][SLICES-1:0] beats;

  always_comb begin
    beats = '0;
    for (int i = 0; i < SLICES; i++) begin
      for (int j = i + 1; j < SLICES; j++) begin
        logic [1:0] pair;
        pair = order(prio_14[i], prio_14[j]);
        beats[i][j] = hit_14[i] & (~hit_14[j] | pair[1] | pair[0]);
        beats[j][i] = hit_14[j] & (~hit_14[i] | ~(pair[1] | pair[0]));
      end
    end
  end

  logic [SLICES-1:0][SLICES-1:0]   beats_15;
  logic [SLICES-1:0][PRIO_W-1:0]   prio_15;
  logic [SLICES-1:0][BUCKET_W-1:0] bucket_15;
  logic [SLICES-1:0][ENTRY_W-1:0]  entry_15;
  logic [SLICES-1:0][RULE_W-1:0]   rule_15;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int j = 0; j < SLICES; j++) begin
        beats_15[s][j] <= beats[s][j];
      end
    end
  end

  // Each slice result loads behind its own clock gate, which keeps a load
  // multiplexer off the rule index adder. The rule index within the slice is added
  // up here, and the slice's base at edge 16. bucket*ENTRIES comes from two tables
  // of eight products, one for each half of the bucket, which synthesis maps into
  // fewer levels than the multiplication.
  function automatic logic [7:0][RULE_W-1:0] products(input int step);
    for (int v = 0; v < 8; v++) begin
      products[v] = RULE_W'(v * step * ENTRIES);
    end
  endfunction

  localparam logic [7:0][RULE_W-1:0] UPPER_PRODUCT = products(8);
  localparam logic [7:0][RULE_W-1:0] LOWER_PRODUCT = products(1);

  for (genvar s = 0; s < SLICES; s++) begin : g_result
    logic                result_clock;
    logic [PRIO_W-1:0]   prio;
    logic [BUCKET_W-1:0] bucket;
    logic [ENTRY_W-1:0]  entry;
    logic [RULE_W-1:0]   partial;

    acl_clock_gate u_result_gate (
      .clk     (clk),
      .enable  (lookup[14] & hit_14[s]),
      .scan_en (scan_en),
      .gclk    (result_clock)
    );

    always_ff @(posedge result_clock) begin
      prio <= prio_14[s];
      bucket <= bucket_14[s];
      entry <= entry_14[s];
      partial <= UPPER_PRODUCT[bucket_14[s][5:3]] + LOWER_PRODUCT[bucket_14[s][2:0]]
               + RULE_W'(entry_14[s]);
    end

    assign prio_15[s] = prio;
    assign bucket_15[s] = bucket;
    assign entry_15[s] = entry;
    assign rule_15[s] = partial + rule_index(2'(s), '0, '0);
  end

  // slot winner and chain accumulation (edge 16)
  // Every slice result is compared with the running best, so the winner only selects
  // one of four finished compares. Ties go to the lower slice, bucket and entry, which
  // order like the rule index, so the rule in bucket 0 still wins when a chain wraps
  // from bucket 63.
  logic [SLICES-1:0]   winner;
  logic [SLICES-1:0]   better;
  logic                fresh;
  logic                replace;
  logic                hit_16;
  logic                hit_next;
  logic [PRIO_W-1:0]   prio_16;
  logic [1:0]          slice_16;
  logic [BUCKET_W-1:0] bucket_16;
  logic [ENTRY_W-1:0]  entry_16;
  logic [PRIO_W-1:0]   slot_prio;
  logic [1:0]          slot_slice;
  logic [BUCKET_W-1:0] slot_bucket;
  logic [ENTRY_W-1:0]  slot_entry;
  logic [RULE_W-1:0]   slot_rule;

  assign fresh = first[15] | ~hit_16;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      winner[s] = 1'b1;
      for (int j = 0; j < SLICES; j++) begin
        if (j != s) begin
          winner[s] = winner[s] & beats_15[s][j];
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic [1:0] prio_order;
      logic [1:0] bucket_order;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [1:0] entry_order;
      /* verilator lint_on UNUSEDSIGNAL */
      logic       slice_earlier;
      logic       slice_same;
      prio_order = order(prio_15[s], prio_16);
      bucket_order = order(PRIO_W'(bucket_16), PRIO_W'(bucket_15[s]));
      entry_order = order(PRIO_W'(entry_16), PRIO_W'(entry_15[s]));
      slice_earlier = 2'(s) < slice_16;
      slice_same = 2'(s) == slice_16;
      better[s] = prio_order[1]
                | (prio_order[0] & slice_earlier)
                | (prio_order[0] & slice_same & bucket_order[1])
                | (prio_order[0] & slice_same & bucket_order[0] & entry_order[1]);
    end
  end

  assign replace = lookup[15] & |(winner & ({SLICES{fresh}} | better));

  always_comb begin
    slot_prio = '0;
    slot_slice = '0;
    slot_bucket = '0;
    slot_entry = '0;
    slot_rule = '0;
    for (int s = 0; s < SLICES; s++) begin
      slot_prio = slot_prio | ({PRIO_W{winner[s]}} & prio_15[s]);
      slot_slice = slot_slice | ({2{winner[s]}} & 2'(s));
      slot_bucket = slot_bucket | ({BUCKET_W{winner[s]}} & bucket_15[s]);
      slot_entry = slot_entry | ({ENTRY_W{winner[s]}} & entry_15[s]);
      slot_rule = slot_rule | ({RULE_W{winner[s]}} & rule_15[s]);
    end
  end

  // found_16 is the hit of a lookup's last slot, registered on its own so that the
  // action stage gets its table and address selects from one flop.
  assign hit_next = (|winner) | (~first[15] & hit_16);

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_16 <= 1'b0;
      found_16 <= 1'b0;
    end else begin
      if (lookup[15]) begin
        hit_16 <= hit_next;
      end
      found_16 <= lookup[15] & last[15] & hit_next;
    end
  end

  // The running best loads behind a clock gate, so that the late replace decision
  // meets only the gate's enable and no load multiplexer.
  logic best_clock;

  acl_clock_gate u_best_gate (
    .clk     (clk),
    .enable  (replace),
    .scan_en (scan_en),
    .gclk    (best_clock)
  );

  always_ff @(posedge best_clock) begin
    prio_16 <= slot_prio;
    slice_16 <= slot_slice;
    bucket_16 <= slot_bucket;
    entry_16 <= slot_entry;
    rule_16 <= slot_rule;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_16 <= 1'b0;
      token_16 <= 1'b0;
    end else begin
      lookup_16 <= lookup[15];
      token_16 <= token[15];
    end
  end

  always_ff @(posedge clk) begin
    if (lookup[15]) begin
      last_16 <= last[15];
      error_16 <= error[15];
    end
    if (token[15]) begin
      token_kind_16 <= kind[15];
      token_sram_16 <= sram[15];
      token_addr_16 <= addr[15];
    end
  end

endmodule
