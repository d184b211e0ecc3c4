// Behavioural model of the 2048x39 SRAM macro
module fakeram7_2048x39 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [10:0]  addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  logic [38:0] mem [0:2047];

  // An unknown address or write enable in an enabled cycle corrupts every word,
  // and a disabled cycle leaves the read port unknown, as the macro's view allows.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int word = 0; word < 2048; word++) begin
          mem[word] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in];
      end
    end else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      for (int word = 0; word < 2048; word++) begin
        mem[word] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
