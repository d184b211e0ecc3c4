// hdr_ready and token entry. Every slot taken at edge 0 counts against the issue
// queue until it reaches the dispatch register, so the queue never overflows. A
// chained lookup holds hdr_ready low for max(c) cycles once its index word is
// corrected, and a token that found no empty slot in 32 cycles gets one by a
// single low cycle.
module acl_ready
  import acl_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          clk_hold,
  input  logic                          lookup_enable,

  // header port
  input  logic                          hdr_valid,
  output logic                          hdr_ready,
  output logic                          key_take,

  // token request
  input  logic                          tok_req,
  output logic                          tok_take,

  // corrected index word of the lookup at edge 5
  input  logic                          lookup_5,
  input  logic                          error_5,
  input  logic [ECC_DATA_W-1:0]         word_5,

  // a slot reached the dispatch register
  input  logic                          dispatch_take
);

  localparam int QUEUE_DEPTH = 16;
  localparam int BUBBLE_WAIT = 32;

  logic       token_allow;
  logic [4:0] pending;
  logic [4:0] wait_count;

  assign key_take = hdr_valid & hdr_ready;
  assign tok_take = tok_req & token_allow & ~key_take;

  // chain holds, which add up over keys
  logic [SLICES-1:0][CHAIN_W-1:0] chains;
  logic [CHAIN_W-1:0]             longest;
  logic                           chained;
  logic [4:0]                     hold;

  always_comb begin
    longest = '0;
    for (int s = 0; s < SLICES; s++) begin
      chains[s] = word_5[8 * s + BUCKET_W +: CHAIN_W];
      if (chains[s] > longest) begin
        longest = chains[s];
      end
    end
  end

  assign chained = lookup_5 & ~error_5 & (longest != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      hold <= '0;
    end else begin
      hold <= hold - 5'(hold != '0) + (chained ? 5'(longest) : 5'd0);
    end
  end

  // The empty slots of a chain hold drain the queue behind the chain. A token in
  // one of them would keep every later key a cycle late, so tokens wait them out.
  logic holding;

  assign holding = chained | (hold > 5'd1);

  // Slots between edge 0 and the dispatch register, queued ones included
  logic [4:0] pending_kept;
  logic       room_after_take;
  logic       room_after_idle;
  logic       token_early;
  logic       wait_full;

  assign pending_kept = pending - 5'(dispatch_take);
  assign room_after_take = pending_kept < 5'(QUEUE_DEPTH - 1);
  assign room_after_idle = pending_kept < 5'(QUEUE_DEPTH);
  assign token_early = tok_req & token_allow;
  assign wait_full = wait_count == 5'(BUBBLE_WAIT - 1);

  // Next state for both values of key_take. hdr_valid arrives late, so both are
  // worked out from registers and hdr_valid only selects between them.
  logic [1:0][4:0] pending_case;
  logic [1:0][4:0] wait_case;
  logic [1:0]      ready_case;
  logic [1:0]      allow_case;

  always_comb begin
    for (int key = 0; key < 2; key++) begin
      logic slot;
      logic token;
      logic credit;
      logic force_bubble;
      slot = ((key == 1) & hdr_ready) | token_early;
      token = token_early & ~((key == 1) & hdr_ready);
      credit = slot ? room_after_take : room_after_idle;
      force_bubble = tok_req & ~token & wait_full;
      pending_case[key] = pending_kept + 5'(slot);
      wait_case[key] = (~tok_req | token) ? 5'd0 : wait_full ? wait_count : wait_count + 1'b1;
      ready_case[key] = lookup_enable & credit & ~holding & ~force_bubble;
      allow_case[key] = credit & ~holding;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
      wait_count <= '0;
    end else begin
      pending <= hdr_valid ? pending_case[1] : pending_case[0];
      wait_count <= hdr_valid ? wait_case[1] : wait_case[0];
    end
  end

  // ready flops
  always_ff @(posedge clk) begin
    if (reset | clk_hold) begin
      hdr_ready <= 1'b0;
      token_allow <= 1'b0;
    end else begin
      hdr_ready <= hdr_valid ? ready_case[1] : ready_case[0];
      token_allow <= hdr_valid ? allow_case[1] : allow_case[0];
    end
  end

endmodule
