// Band select of the table read data
module acl_slice_readback
  import acl_pkg::*;
(
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               read_e10,
  input  logic                               read_e11,
  input  logic [CHANNELS-1:0][QUARTER_W-1:0] channel_rdata,
  input  logic [QUARTER_W-1:0]               meta_rdata,
  output logic [QUARTER_W-1:0]               rdata
);

  // Only the addressed SRAM gives a nonzero word in a read slot, so an OR selects it
  logic [QUARTER_W-1:0] band_word;
  logic [QUARTER_W-1:0] band_rdata;
  logic                 band_clock;
  logic                 rdata_clock;

  always_comb begin
    band_word = meta_rdata;
    for (int c = 0; c < CHANNELS; c++) begin
      band_word = band_word | channel_rdata[c];
    end
  end

  acl_clock_gate u_band_gate (
    .clk     (clk),
    .enable  (read_e10),
    .scan_en (scan_en),
    .gclk    (band_clock)
  );

  always_ff @(posedge band_clock) begin
    band_rdata <= band_word;
  end

  acl_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (read_e11),
    .scan_en (scan_en),
    .gclk    (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    rdata <= band_rdata;
  end

endmodule
