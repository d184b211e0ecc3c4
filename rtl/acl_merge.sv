// Slot control through the slices, slice result merge and chain accumulation.
// The slices carry no tags, so a fixed pipe of slot control runs beside them from
// edge 7 to 13. The four slice results of a slot are merged at edge 15 and held
// against the best of the earlier slots of the same lookup at edge 16.
module acl_merge
  import acl_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,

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
  output logic                                 hit_16,
  output logic [1:0]                           slice_16,
  output logic [BUCKET_W-1:0]                  bucket_16,
  output logic [ENTRY_W-1:0]                   entry_16,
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

  // 4-way merge (edge 15), where a tie goes to the lower slice
  logic [SLICES-1:0][SLICES-1:0] beats;
  logic [SLICES-1:0]             winner;
  logic                          slot_hit;
  logic [PRIO_W-1:0]             slot_prio;
  logic [1:0]                    slot_slice;
  logic [BUCKET_W-1:0]           slot_bucket;
  logic [ENTRY_W-1:0]            slot_entry;

  always_comb begin
    beats = '0;
    for (int i = 0; i < SLICES; i++) begin
      for (int j = i + 1; j < SLICES; j++) begin
        beats[i][j] = hit_14[i] & (~hit_14[j] | (prio_14[i] >= prio_14[j]));
        beats[j][i] = hit_14[j] & (~hit_14[i] | (prio_14[i] < prio_14[j]));
      end
    end
    for (int i = 0; i < SLICES; i++) begin
      winner[i] = hit_14[i];
      for (int j = 0; j < SLICES; j++) begin
        if (j != i) begin
          winner[i] = winner[i] & beats[i][j];
        end
      end
    end
  end

  always_comb begin
    slot_hit = |hit_14;
    slot_prio = '0;
    slot_slice = '0;
    slot_bucket = '0;
    slot_entry = '0;
    for (int s = 0; s < SLICES; s++) begin
      slot_prio = slot_prio | ({PRIO_W{winner[s]}} & prio_14[s]);
      slot_slice = slot_slice | ({2{winner[s]}} & 2'(s));
      slot_bucket = slot_bucket | ({BUCKET_W{winner[s]}} & bucket_14[s]);
      slot_entry = slot_entry | ({ENTRY_W{winner[s]}} & entry_14[s]);
    end
  end

  logic                hit_15;
  logic [PRIO_W-1:0]   prio_15;
  logic [1:0]          slice_15;
  logic [BUCKET_W-1:0] bucket_15;
  logic [ENTRY_W-1:0]  entry_15;

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_15 <= 1'b0;
    end else begin
      hit_15 <= lookup[14] & slot_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup[14] & slot_hit) begin
      prio_15 <= slot_prio;
      slice_15 <= slot_slice;
      bucket_15 <= slot_bucket;
      entry_15 <= slot_entry;
    end
  end

  // chain accumulation (edge 16)
  // Ties compare slice, bucket and entry, which order like the rule index, so the rule in
  // bucket 0 still wins when a chain wraps from bucket 63.
  logic [PRIO_W-1:0] prio_16;
  logic              better;

  assign better = hit_15 & (~hit_16 | ({prio_15, ~slice_15, ~bucket_15, ~entry_15} > {prio_16, ~slice_16, ~bucket_16, ~entry_16}));

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_16 <= 1'b0;
    end else if (lookup[15]) begin
      hit_16 <= hit_15 | (~first[15] & hit_16);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup[15] & (first[15] | better)) begin
      prio_16 <= prio_15;
      slice_16 <= slice_15;
      bucket_16 <= bucket_15;
      entry_16 <= entry_15;
    end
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
