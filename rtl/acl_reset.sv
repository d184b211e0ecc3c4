// Reset synchronizers and reset pipelines of both clock domains.
// Each reset pin is synchronized into both domains by a two-flop acl_sync, and
// aresetn also clears the AXI response valids directly (acl_axi_front). The clk
// copy of rst_n holds hdr_ready at once and then
// clears the clk logic two stages later and the slices one stage after that, and
// the aclk copy of aresetn drops the AXI readies one stage before the front end
// is cleared.
//
// Minimum reset lengths, counted with both clocks running and the pin changing
// just after an aclk edge (clk edge 0, aclk edges are the even clk edges):
//
// aresetn: the aclk copy shows reset after clk edge 4, the readies fall at 6
// and the front end clears its request toggle at 8. The clk side sees it 2 clk
// edges later, at 10. The clk copy releases 2 clk edges after the pin, so the
// clk half of the request toggle leaves reset at edge L+3 for a length of L clk
// cycles and must not see the old toggle then: L+2 >= 10, so aresetn needs 8 clk
// cycles (4 aclk cycles).
//
// rst_n: the aclk copy shows reset after clk edge 4 and the front end clears
// its toggles at 6, which the clk side sees at 8. The clk logic is held by
// clk_rst until edge L+4, so the toggles alone need L >= 4. The aclk copy must
// also capture the pin through one full aclk period and stay asserted until
// the cleared response toggle has reached the front end (edge 8). We keep the
// 8 clk cycles (4 aclk cycles) of the interface, which covers both with margin.
module acl_reset (
  input  logic clk,
  input  logic aclk,
  input  logic rst_n,
  input  logic aresetn,

  // clk domain
  output logic clk_hold,
  output logic clk_rst,
  output logic slice_rst_n,
  output logic areset_clk,

  // aclk domain
  output logic clk_reset_aclk,
  output logic areset_aclk,
  output logic front_rst
);

  logic rst_n_clk;
  logic rst_n_aclk;
  logic aresetn_aclk;
  logic aresetn_clk;
  logic hold_delayed;

  // synchronizers
  acl_sync u_rst_clk_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_clk)
  );

  acl_sync u_rst_aclk_sync (
    .clk (aclk),
    .d   (rst_n),
    .q   (rst_n_aclk)
  );

  acl_sync u_aresetn_aclk_sync (
    .clk (aclk),
    .d   (aresetn),
    .q   (aresetn_aclk)
  );

  acl_sync u_aresetn_clk_sync (
    .clk (clk),
    .d   (aresetn),
    .q   (aresetn_clk)
  );

  assign clk_hold = !rst_n_clk;
  assign areset_clk = !aresetn_clk;
  assign clk_reset_aclk = !rst_n_aclk;
  assign areset_aclk = !aresetn_aclk;

  // clk reset pipeline
  always_ff @(posedge clk) begin
    hold_delayed <= clk_hold;
    clk_rst <= hold_delayed;
    slice_rst_n <= !clk_rst;
  end

  // front end reset, one stage after the readies
  always_ff @(posedge aclk) begin
    front_rst <= areset_aclk;
  end

endmodule
