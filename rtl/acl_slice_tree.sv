// Priority tree of the slice.
// While the entries are compared, the order of every pair of entries is computed from
// the metadata alone and registered with the hit bits at edge 11. At edge 12 the tree
// only selects: the winner is the hit that beats every other hit, and its number and
// priority are taken by AND-OR.
module acl_slice_tree
  import acl_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  input  logic                           lookup_e10,
  input  logic                           lookup_e11,
  input  logic [ENTRIES-1:0]             match,
  input  logic [ENTRIES-1:0][PRIO_W-1:0] prio,
  input  logic [ENTRIES-1:0]             valid,

  output logic                           hit,
  output logic [ENTRY_W-1:0]             entry,
  output logic [PRIO_W-1:0]              winner_prio
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // bit of the pair (i, j) with i < j, which is set when entry i beats entry j
  function automatic int pair(input int i, input int j);
    pair = i * (2 * ENTRIES - i - 1) / 2 + (j - i - 1);
  endfunction

  // pairwise order from the metadata (edge 11)
  logic [PAIRS-1:0] order_next;
  logic [PAIRS-1:0] order;
  logic [ENTRIES-1:0][PRIO_W-1:0] order_prio;
  logic [ENTRIES-1:0] hits;
  logic order_clock;

  // The lower entry wins a tie, so i beats j (i < j) also on equal priorities
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        order_next[pair(i, j)] = prio[i] >= prio[j];
      end
    end
  end

  acl_clock_gate u_order_gate (
    .clk     (clk),
    .enable  (lookup_e10),
    .scan_en (scan_en),
    .gclk    (order_clock)
  );

  always_ff @(posedge order_clock) begin
    order <= order_next;
    order_prio <= prio;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hits <= '0;
    end else begin
      hits <= match & valid;
    end
  end

  // winner select (edge 12)
  logic [ENTRIES-1:0]   winner;
  logic [ENTRY_W-1:0]   entry_next;
  logic [PRIO_W-1:0]    prio_next;
  logic                 winner_clock;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      winner[i] = hits[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j > i) begin
          winner[i] = winner[i] & (~hits[j] | order[pair(i, j)]);
        end else if (j < i) begin
          winner[i] = winner[i] & (~hits[j] | ~order[pair(j, i)]);
        end
      end
    end
  end

  always_comb begin
    entry_next = '0;
    prio_next = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      entry_next = entry_next | ({ENTRY_W{winner[i]}} & ENTRY_W'(i));
      prio_next = prio_next | ({PRIO_W{winner[i]}} & order_prio[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hit <= 1'b0;
    end else begin
      hit <= |hits;
    end
  end

  acl_clock_gate u_winner_gate (
    .clk     (clk),
    .enable  (lookup_e11),
    .scan_en (scan_en),
    .gclk    (winner_clock)
  );

  always_ff @(posedge winner_clock) begin
    entry <= entry_next;
    winner_prio <= prio_next;
  end

endmodule
