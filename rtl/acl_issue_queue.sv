// Issue queue of key and token slots, 16 entries in order. The oldest entry waits
// in a head register, so that the dispatch register loads from a register and not
// through a 16-way read selection. The other 15 entries form a store behind the
// head, which refills it in the cycle it is taken, or the head loads a new slot
// directly when the store is empty.
module acl_issue_queue #(
  parameter int WIDTH = 162
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             empty
);

  localparam int DEPTH = 16;
  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int COUNT_W = $clog2(DEPTH);

  logic                   head_valid;
  logic                   head_open;
  logic                   stored;
  logic                   store_write;
  logic                   store_read;
  logic [STORE_DEPTH-1:0] write_select;
  logic [STORE_DEPTH-1:0] read_select;
  logic [COUNT_W-1:0]     count;

  // head or store
  assign head_open = ~head_valid | pop;
  assign stored = (count != '0);
  assign store_read = head_open & stored;
  assign store_write = write & ~(head_open & ~stored);
  assign empty = ~head_valid;

  // one-hot store pointers and fill level
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      write_select <= STORE_DEPTH'(1);
      read_select <= STORE_DEPTH'(1);
      count <= '0;
    end else begin
      if (head_open) begin
        head_valid <= stored | write;
      end
      if (store_write) begin
        write_select <= {write_select[STORE_DEPTH-2:0], write_select[STORE_DEPTH-1]};
      end
      if (store_read) begin
        read_select <= {read_select[STORE_DEPTH-2:0], read_select[STORE_DEPTH-1]};
      end
      if (store_write & ~store_read) begin
        count <= count + 1'b1;
      end else if (store_read & ~store_write) begin
        count <= count - 1'b1;
      end
    end
  end

  // store entries, each behind its own clock gate
  logic [STORE_DEPTH-1:0][WIDTH-1:0] entries;

  for (genvar e = 0; e < STORE_DEPTH; e++) begin : g_entry
    logic [WIDTH-1:0] data;
    logic             entry_clock;

    acl_clock_gate u_gate (
      .clk     (clk),
      .enable  (store_write & write_select[e]),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= write_data;
    end

    assign entries[e] = data;
  end

  // oldest stored entry
  logic [WIDTH-1:0] store_head;

  always_comb begin
    store_head = '0;
    for (int e = 0; e < STORE_DEPTH; e++) begin
      store_head = store_head | ({WIDTH{read_select[e]}} & entries[e]);
    end
  end

  // head register
  logic head_clock;

  acl_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_open & (stored | write)),
    .scan_en (scan_en),
    .gclk    (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= stored ? store_head : write_data;
  end

endmodule
