// SEC-DED decoder of an index or action word
module acl_ecc_decode
  import acl_pkg::*;
(
  input  logic [ECC_WORD_W-1:0] word,
  output logic [ECC_DATA_W-1:0] data,
  output logic                  corrected,
  output logic                  uncorrectable
);

  // codeword position of each data bit, skipping the check bit positions
  function automatic logic [ECC_DATA_W-1:0][5:0] data_positions();
    int position;
    position = 1;
    for (int k = 0; k < ECC_DATA_W; k++) begin
      position++;
      while ((position & (position - 1)) == 0) begin
        position++;
      end
      data_positions[k] = 6'(position);
    end
  endfunction

  localparam logic [ECC_DATA_W-1:0][5:0] POSITION = data_positions();

  localparam int LAST_POSITION = 38;

  logic [5:0] syndrome;
  logic       parity;

  // syndrome and overall parity
  always_comb begin
    syndrome = word[ECC_DATA_W +: 6];
    for (int k = 0; k < ECC_DATA_W; k++) begin
      for (int i = 0; i < 6; i++) begin
        if (POSITION[k][i]) begin
          syndrome[i] = syndrome[i] ^ word[k];
        end
      end
    end
    parity = ^word;
  end

  // single error correction
  always_comb begin
    for (int k = 0; k < ECC_DATA_W; k++) begin
      data[k] = word[k] ^ (parity & (syndrome == POSITION[k]));
    end
  end

  assign corrected = parity & (syndrome <= 6'(LAST_POSITION));
  assign uncorrectable = parity ? (syndrome > 6'(LAST_POSITION)) : (syndrome != 6'd0);

endmodule
