// Register map, command fields and SEC-DED code of the HARRIER-ACL testbench
package acl_tb_pkg;

  // register addresses
  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_CTRL           = 16'h0004;
  localparam logic [15:0] REG_STATUS         = 16'h0008;
  localparam logic [15:0] REG_CMD            = 16'h000C;
  localparam logic [15:0] REG_DEFAULT_ACTION = 16'h0010;
  localparam logic [15:0] REG_KEY_OFFSET     = 16'h0040;
  localparam logic [15:0] REG_INDEX_BIT      = 16'h0080;
  localparam logic [15:0] REG_DATA           = 16'h0100;
  localparam logic [15:0] REG_ECC            = 16'h0200;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // command fields
  localparam int OP_READ  = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_INIT  = 2;

  localparam int TABLE_INDEX  = 0;
  localparam int TABLE_ACTION = 1;
  localparam int TABLE_SLICE  = 2;

  localparam int META_SRAM = 48;

  // bits of CMD that are stored
  localparam logic [31:0] CMD_MASK = 32'h07FF_3FF7;

  // ECC outcomes
  localparam int ECC_NONE          = 0;
  localparam int ECC_CORRECTED     = 1;
  localparam int ECC_UNCORRECTABLE = 2;

  function automatic logic [31:0] command_word(int op, int table_number, int slice, int sram, int address, bit raw = 1'b0);
    logic [31:0] word;
    word = '0;
    word[1:0] = op[1:0];
    word[2] = raw;
    word[5:4] = table_number[1:0];
    word[7:6] = slice[1:0];
    word[13:8] = sram[5:0];
    word[26:16] = address[10:0];
    return word;
  endfunction

  // Data bits of the code word: which data bits each check bit covers.
  // Positions 1 to 38 hold the check bits at the powers of two and the data
  // bits in order at the other positions.
  function automatic logic [31:0] check_mask(int check_bit);
    logic [31:0] mask;
    int data_bit;
    mask = '0;
    data_bit = 0;
    for (int position = 1; position <= 38; position++) begin
      if ((position & (position - 1)) != 0) begin
        if ((position >> check_bit) & 1) begin
          mask[data_bit] = 1'b1;
        end
        data_bit++;
      end
    end
    return mask;
  endfunction

  localparam logic [31:0] CHECK_MASK_0 = check_mask(0);
  localparam logic [31:0] CHECK_MASK_1 = check_mask(1);
  localparam logic [31:0] CHECK_MASK_2 = check_mask(2);
  localparam logic [31:0] CHECK_MASK_3 = check_mask(3);
  localparam logic [31:0] CHECK_MASK_4 = check_mask(4);
  localparam logic [31:0] CHECK_MASK_5 = check_mask(5);

  function automatic logic [5:0] ecc_check_bits(logic [31:0] data);
    logic [5:0] check;
    check[0] = ^(data & CHECK_MASK_0);
    check[1] = ^(data & CHECK_MASK_1);
    check[2] = ^(data & CHECK_MASK_2);
    check[3] = ^(data & CHECK_MASK_3);
    check[4] = ^(data & CHECK_MASK_4);
    check[5] = ^(data & CHECK_MASK_5);
    return check;
  endfunction

  // stored word: data [31:0], check bits [37:32], parity [38]
  function automatic logic [38:0] ecc_encode(logic [31:0] data);
    logic [5:0] check;
    check = ecc_check_bits(data);
    return {^{check, data}, check, data};
  endfunction

  // code word position of data bit k
  function automatic int data_position(int data_bit);
    int count;
    count = 0;
    for (int position = 1; position <= 38; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == data_bit) begin
          return position;
        end
        count++;
      end
    end
    return 0;
  endfunction

  // data bit at a code word position that is not a power of two
  function automatic int position_data_bit(int position);
    int powers;
    powers = 0;
    for (int power = 1; power <= position; power = power * 2) begin
      powers++;
    end
    return position - powers - 1;
  endfunction

  typedef struct packed {
    logic [31:0] data;
    logic [1:0]  outcome;
  } decoded_t;

  function automatic decoded_t ecc_decode(logic [38:0] word);
    decoded_t decoded;
    logic [5:0] syndrome;
    logic parity;
    int position;
    decoded.data = word[31:0];
    decoded.outcome = ECC_NONE;
    syndrome = word[37:32] ^ ecc_check_bits(word[31:0]);
    parity = ^word;
    position = int'(syndrome);
    if (parity == 1'b0) begin
      if (syndrome != 0) begin
        decoded.outcome = ECC_UNCORRECTABLE;
      end
    end else if (syndrome == 0 || (syndrome & (syndrome - 1)) == 0) begin
      decoded.outcome = ECC_CORRECTED;
    end else if (position <= 38) begin
      decoded.outcome = ECC_CORRECTED;
      decoded.data[position_data_bit(position)] = ~word[position_data_bit(position)];
    end else begin
      decoded.outcome = ECC_UNCORRECTABLE;
    end
    return decoded;
  endfunction

endpackage
