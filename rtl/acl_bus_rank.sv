// One register rank of the packet buffer write bus, without reset or gating
module acl_bus_rank (
  input  logic          clk,
  input  logic [1087:0] d,
  output logic [1087:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
