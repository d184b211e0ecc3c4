// Masked compare of one entry against the local key copy
module acl_slice_compare
  import acl_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              valid,
  input  logic [KEY_W-1:0]  key,
  input  logic [WORD_W-1:0] word,
  output logic              match
);

  logic [KEY_W-1:0] difference;

  always_comb begin
    difference = (key ^ word[KEY_W-1:0]) & word[WORD_W-1:KEY_W];
  end

  // The read word is unknown after a disabled cycle, so the valid bit masks it
  always_ff @(posedge clk) begin
    if (reset) begin
      match <= 1'b0;
    end else begin
      match <= valid & ~|difference;
    end
  end

endmodule
