// SEC-DED encoder of index and action words
module acl_ecc_encode
  import acl_pkg::*;
(
  input  logic [ECC_DATA_W-1:0] data,
  output logic [ECC_WORD_W-1:0] word
);

  // codeword position of each data bit: every position that is not a power of two
  function automatic logic [ECC_DATA_W-1:0][5:0] data_positions();
    int index;
    data_positions = '0;
    index = 0;
    for (int position = 3; position < ECC_WORD_W; position++) begin
      if ((position & (position - 1)) != 0) begin
        data_positions[index] = 6'(position);
        index++;
      end
    end
  endfunction

  localparam logic [ECC_DATA_W-1:0][5:0] POSITION = data_positions();

  logic [5:0] check;
  logic       parity;

  always_comb begin
    check = '0;
    for (int index = 0; index < ECC_DATA_W; index++) begin
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        if (POSITION[index][bit_index]) begin
          check[bit_index] = check[bit_index] ^ data[index];
        end
      end
    end
    parity = ^{check, data};
  end

  assign word = {parity, check, data};

endmodule
