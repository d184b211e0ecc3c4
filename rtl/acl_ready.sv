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
  // The index word and its flags come late, so the four sums are formed from the
  // hold count alone and the longest chain picks one of them, one-hot.
  logic [SLICES-1:0][CHAIN_W-1:0] chains;
  logic                           some_three;
  logic                           some_two;
  logic                           some_one;
  logic                           usable;
  logic                           chained;
  logic [3:0]                     add;
  logic [4:0]                     hold;
  logic [4:0]                     hold_left;
  logic [3:0][4:0]                hold_case;
  logic [4:0]                     hold_next;

  always_comb begin
    some_three = 1'b0;
    some_two = 1'b0;
    some_one = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      chains[s] = word_5[8 * s + BUCKET_W +: CHAIN_W];
      some_three = some_three | (&chains[s]);
      some_two = some_two | chains[s][1];
      some_one = some_one | (|chains[s]);
    end
  end

  assign usable = lookup_5 & ~error_5;
  assign chained = usable & some_one;
  assign add[3] = usable & some_three;
  assign add[2] = usable & some_two & ~some_three;
  assign add[1] = usable & some_one & ~some_two;
  assign add[0] = ~chained;

  always_comb begin
    hold_left = hold - 5'(hold != '0);
    hold_next = '0;
    for (int v = 0; v < 4; v++) begin
      hold_case[v] = hold_left + 5'(v);
      hold_next = hold_next | ({5{add[v]}} & hold_case[v]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold <= '0;
    end else begin
      hold <= hold_next;
    end
  end

  // The empty slots of a chain hold drain the queue behind the chain. A token in
  // one of them would keep every later key a cycle late, so tokens wait them out.
  logic holding;

  assign holding = chained | (hold > 5'd1);

  // Slots between edge 0 and the dispatch register, queued ones included
  // dispatch_take comes late from the edge 5 slot, so the count and the room are
  // worked out for both of its values and it only selects.
  logic [4:0]      pending_up;
  logic [1:0][4:0] pending_less;
  logic [1:0]      room_take_case;
  logic [1:0]      room_idle_case;
  logic            room_after_take;
  logic            room_after_idle;
  logic            token_early;
  logic            wait_full;

  always_comb begin
    pending_up = pending + 5'd1;
    pending_less[0] = pending;
    pending_less[1] = pending - 5'd1;
    for (int taken = 0; taken < 2; taken++) begin
      room_take_case[taken] = pending_less[taken] < 5'(QUEUE_DEPTH - 1);
      room_idle_case[taken] = pending_less[taken] < 5'(QUEUE_DEPTH);
    end
  end

  assign room_after_take = dispatch_take ? room_take_case[1] : room_take_case[0];
  assign room_after_idle = dispatch_take ? room_idle_case[1] : room_idle_case[0];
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
      pending_case[key] = (slot == dispatch_take) ? pending : slot ? pending_up : pending_less[1];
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
