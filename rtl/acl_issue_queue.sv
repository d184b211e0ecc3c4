// Issue queue of key and token slots, 16 entries in order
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
  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (write & ~pop) begin
        count <= count + 1'b1;
      end else if (pop & ~write) begin
        count <= count - 1'b1;
      end
    end
  end

  assign empty = (count == '0);

  // entries, each behind its own clock gate
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [WIDTH-1:0] data;
    logic             entry_clock;

    acl_clock_gate u_gate (
      .clk     (clk),
      .enable  (write & (write_pointer == POINTER_W'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= write_data;
    end

    assign entries[e] = data;
  end

  assign head_data = entries[read_pointer];

endmodule
