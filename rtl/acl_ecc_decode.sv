// SEC-DED decoder of an index or action word. Each XOR tree of the syndrome and
// of the overall parity is cut in two around the raw word register: the word is
// summed in chunks of up to six bits before the register, and the decode stage
// only joins the chunk sums. The syndrome is then decoded in two one-hot halves
// of three bits, so that each data bit flips on an AND of three signals.
module acl_ecc_decode
  import acl_pkg::*;
(
  // clock of the raw word register, which runs only when a word is read
  input  logic                  word_clock,

  // word ahead of the raw word register
  input  logic [ECC_WORD_W-1:0] next_word,

  // raw word register
  input  logic [ECC_WORD_W-1:0] word,
  output logic [ECC_DATA_W-1:0] data,
  output logic                  corrected,
  output logic                  uncorrectable
);

  localparam int SUMS = 7;
  localparam int CHUNK = 6;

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

  // Word bits of each sum: syndrome bit i covers its data bits and check bit i,
  // and the last sum is the overall parity of the whole word.
  function automatic logic [SUMS-1:0][ECC_WORD_W-1:0] sum_masks();
    for (int i = 0; i < SUMS - 1; i++) begin
      sum_masks[i] = '0;
      for (int k = 0; k < ECC_DATA_W; k++) begin
        sum_masks[i][k] = POSITION[k][i];
      end
      sum_masks[i][ECC_DATA_W + i] = 1'b1;
    end
    sum_masks[SUMS - 1] = '1;
  endfunction

  localparam logic [SUMS-1:0][ECC_WORD_W-1:0] MASK = sum_masks();

  function automatic int chunks(input int sum);
    int members;
    members = 0;
    for (int b = 0; b < ECC_WORD_W; b++) begin
      members += int'(MASK[sum][b]);
    end
    chunks = (members + CHUNK - 1) / CHUNK;
  endfunction

  // chunk sums, registered with the raw word, the members dealt out in turn
  logic [SUMS-1:0] sums;

  for (genvar i = 0; i < SUMS; i++) begin : g_sum
    localparam int CHUNKS = chunks(i);

    logic [CHUNKS-1:0] next_chunk;
    logic [CHUNKS-1:0] chunk;

    always_comb begin
      int member;
      member = 0;
      next_chunk = '0;
      for (int b = 0; b < ECC_WORD_W; b++) begin
        if (MASK[i][b]) begin
          next_chunk[member % CHUNKS] = next_chunk[member % CHUNKS] ^ next_word[b];
          member++;
        end
      end
    end

    always_ff @(posedge word_clock) begin
      chunk <= next_chunk;
    end

    assign sums[i] = ^chunk;
  end

  // syndrome and overall parity
  logic [5:0] syndrome;
  logic       parity;

  assign syndrome = sums[5:0];
  assign parity = sums[SUMS - 1];

  // one-hot halves of the syndrome, the upper one qualified by the parity
  logic [7:0] upper;
  logic [7:0] lower;
  logic [7:0] upper_odd;

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      upper[v] = syndrome[5:3] == 3'(v);
      lower[v] = syndrome[2:0] == 3'(v);
      upper_odd[v] = parity & upper[v];
    end
  end

  // single error correction
  always_comb begin
    for (int k = 0; k < ECC_DATA_W; k++) begin
      data[k] = word[k] ^ (upper_odd[POSITION[k][5:3]] & lower[POSITION[k][2:0]]);
    end
  end

  // Positions 39 to 63 hold no bit, so an odd word with such a syndrome has more
  // than one error. Position 39 is upper 4 with lower 7.
  logic beyond;
  logic zero;

  assign beyond = (upper[4] & lower[7]) | upper[5] | upper[6] | upper[7];
  assign zero = upper[0] & lower[0];

  assign corrected = parity & ~beyond;
  assign uncorrectable = parity ? beyond : ~zero;

endmodule
