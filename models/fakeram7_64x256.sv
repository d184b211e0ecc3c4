// Behavioural model of the 64x256 SRAM macro
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [0:63];

  // An unknown address or write enable in an enabled cycle corrupts every word,
  // and a disabled cycle leaves the read port unknown, as the macro's view allows.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int word = 0; word < 64; word++) begin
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
      for (int word = 0; word < 64; word++) begin
        mem[word] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
