// Key builder. We register the header at edge 0 and pick each key byte with two
// 8:1 byte selects and each index bit with a 64:1 and an 8:1 bit select, so the
// key and the index address are both ready at edge 2. Each select level keeps its
// own copy of the steering bits it uses and loads it when the configuration token
// passes, so no key mixes two configurations. The 64:1 copy is held one-hot, so
// that the first index level is a plain AND-OR of the header.
module acl_key_builder
  import acl_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,

  // header port and token entry (edge 0)
  input  logic                                   hdr_ready,
  input  logic                                   key_take,
  input  logic [HDR_W-1:0]                       hdr_key,
  input  logic                                   token_offer,
  input  logic                                   token_take,
  input  logic [2:0]                             token_kind,
  input  logic [1:0]                             token_slice,
  input  logic [SRAM_SEL_W-1:0]                  token_sram,
  input  logic [TABLE_ADDR_W-1:0]                token_addr,
  input  logic [1:0]                             token_quarter,

  // steering configuration from the register block
  input  logic [15:0][5:0]                       cfg_key_offset,
  input  logic [TABLE_ADDR_W-1:0][8:0]           cfg_index_pos,

  // slot at edge 2
  output logic                                   lookup_2,
  output logic                                   token_2,
  output logic [2:0]                             token_kind_2,
  output logic [1:0]                             token_slice_2,
  output logic [SRAM_SEL_W-1:0]                  token_sram_2,
  output logic [TABLE_ADDR_W-1:0]                token_addr_2,
  output logic [1:0]                             token_quarter_2,
  output logic [KEY_W-1:0]                       key_2,
  output logic [TABLE_ADDR_W-1:0]                index_addr_2,
  output logic                                   index_enable_2,
  output logic                                   index_write_2,
  output logic [TABLE_ADDR_W-1:0]                index_addr_1,
  output logic                                   index_enable_1,
  output logic                                   index_write_1
);

  localparam int KEY_BYTES = KEY_W / 8;
  localparam int GROUPS = 8;
  localparam logic [2:0] KIND_INDEX_READ = 3'd0;
  localparam logic [2:0] KIND_INDEX_WRITE = 3'd1;
  localparam logic [2:0] KIND_APPLY = 3'd6;
  localparam logic [2:0] KIND_INIT = 3'd7;

  // header input register (edge 0)
  logic [HDR_W-1:0] header_0;
  logic             header_clock;

  acl_clock_gate u_header_gate (
    .clk     (clk),
    .enable  (hdr_ready),
    .scan_en (scan_en),
    .gclk    (header_clock)
  );

  always_ff @(posedge header_clock) begin
    header_0 <= hdr_key;
  end

  // slot control, edges 0 to 2
  logic                    lookup_0;
  logic                    token_0;
  logic [2:0]              token_kind_0;
  logic [1:0]              token_slice_0;
  logic [SRAM_SEL_W-1:0]   token_sram_0;
  logic [TABLE_ADDR_W-1:0] token_addr_0;
  logic [1:0]              token_quarter_0;

  logic                    lookup_1;
  logic                    token_1;
  logic [2:0]              token_kind_1;
  logic [1:0]              token_slice_1;
  logic [SRAM_SEL_W-1:0]   token_sram_1;
  logic [TABLE_ADDR_W-1:0] token_addr_1;
  logic [1:0]              token_quarter_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_0 <= 1'b0;
      token_0 <= 1'b0;
      lookup_1 <= 1'b0;
      token_1 <= 1'b0;
      lookup_2 <= 1'b0;
      token_2 <= 1'b0;
    end else begin
      lookup_0 <= key_take;
      token_0 <= token_take;
      lookup_1 <= lookup_0;
      token_1 <= token_0;
      lookup_2 <= lookup_1;
      token_2 <= token_1;
    end
  end

  // The fields load whenever a token is offered, because token_take comes late from
  // hdr_valid. Only token_0 says that the slot holds one.
  always_ff @(posedge clk) begin
    if (token_offer) begin
      token_kind_0 <= token_kind;
      token_slice_0 <= token_slice;
      token_sram_0 <= token_sram;
      token_addr_0 <= token_addr;
      token_quarter_0 <= token_quarter;
    end
    if (token_0) begin
      token_kind_1 <= token_kind_0;
      token_slice_1 <= token_slice_0;
      token_sram_1 <= token_sram_0;
      token_addr_1 <= token_addr_0;
      token_quarter_1 <= token_quarter_0;
    end
    if (token_1) begin
      token_kind_2 <= token_kind_1;
      token_slice_2 <= token_slice_1;
      token_sram_2 <= token_sram_1;
      token_addr_2 <= token_addr_1;
      token_quarter_2 <= token_quarter_1;
    end
  end

  // configuration copies of the two select levels
  logic                                  apply_0;
  logic                                  apply_1;
  logic [KEY_BYTES-1:0][2:0]             offset_low;
  logic [KEY_BYTES-1:0][2:0]             offset_high;
  logic [TABLE_ADDR_W-1:0][63:0]         position_low;
  logic [TABLE_ADDR_W-1:0][2:0]          position_high;

  assign apply_0 = token_0 & (token_kind_0 == KIND_APPLY);
  assign apply_1 = token_1 & (token_kind_1 == KIND_APPLY);

  // The copies load behind clock gates, with the reset in the enable, so that the
  // apply decode drives two gates and not hundreds of load multiplexers.
  logic low_clock;
  logic high_clock;

  acl_clock_gate u_low_gate (
    .clk     (clk),
    .enable  (apply_0 | reset),
    .scan_en (scan_en),
    .gclk    (low_clock)
  );

  acl_clock_gate u_high_gate (
    .clk     (clk),
    .enable  (apply_1 | reset),
    .scan_en (scan_en),
    .gclk    (high_clock)
  );

  always_ff @(posedge low_clock) begin
    if (reset) begin
      offset_low <= '0;
      for (int j = 0; j < TABLE_ADDR_W; j++) begin
        position_low[j] <= 64'd1;
      end
    end else begin
      for (int i = 0; i < KEY_BYTES; i++) begin
        offset_low[i] <= cfg_key_offset[i][2:0];
      end
      for (int j = 0; j < TABLE_ADDR_W; j++) begin
        position_low[j] <= 64'd1 << cfg_index_pos[j][5:0];
      end
    end
  end

  always_ff @(posedge high_clock) begin
    if (reset) begin
      offset_high <= '0;
      position_high <= '0;
    end else begin
      for (int i = 0; i < KEY_BYTES; i++) begin
        offset_high[i] <= cfg_key_offset[i][5:3];
      end
      for (int j = 0; j < TABLE_ADDR_W; j++) begin
        position_high[j] <= cfg_index_pos[j][8:6];
      end
    end
  end

  // first select level (edge 1), one byte and one bit in each group of 64 header bits
  logic [KEY_BYTES-1:0][GROUPS-1:0][7:0]    byte_choice;
  logic [TABLE_ADDR_W-1:0][GROUPS-1:0]      bit_choice;
  logic [KEY_BYTES-1:0][GROUPS-1:0][7:0]    byte_choice_1;
  logic [TABLE_ADDR_W-1:0][GROUPS-1:0]      bit_choice_1;
  logic                                     choice_clock;

  always_comb begin
    for (int i = 0; i < KEY_BYTES; i++) begin
      for (int g = 0; g < GROUPS; g++) begin
        byte_choice[i][g] = header_0[64 * g + 8 * int'(offset_low[i]) +: 8];
      end
    end
    for (int j = 0; j < TABLE_ADDR_W; j++) begin
      for (int g = 0; g < GROUPS; g++) begin
        bit_choice[j][g] = |(header_0[64 * g +: 64] & position_low[j]);
      end
    end
  end

  acl_clock_gate u_choice_gate (
    .clk     (clk),
    .enable  (lookup_0),
    .scan_en (scan_en),
    .gclk    (choice_clock)
  );

  always_ff @(posedge choice_clock) begin
    byte_choice_1 <= byte_choice;
    bit_choice_1 <= bit_choice;
  end

  // second select level (edge 2), the group
  logic [KEY_W-1:0]        key;
  logic [TABLE_ADDR_W-1:0] index;
  logic                    key_clock;

  always_comb begin
    for (int i = 0; i < KEY_BYTES; i++) begin
      key[8 * i +: 8] = byte_choice_1[i][offset_high[i]];
    end
    for (int j = 0; j < TABLE_ADDR_W; j++) begin
      index[j] = bit_choice_1[j][position_high[j]];
    end
  end

  acl_clock_gate u_key_gate (
    .clk     (clk),
    .enable  (lookup_1),
    .scan_en (scan_en),
    .gclk    (key_clock)
  );

  always_ff @(posedge key_clock) begin
    key_2 <= key;
  end

  // index SRAM controls, registered for the SRAM pins
  // Init tokens run on to word 3263 for the slices, so those above 2047 leave the index alone.
  logic token_index_access;
  logic token_index_write;

  assign token_index_write = token_1 & ((token_kind_1 == KIND_INDEX_WRITE) | ((token_kind_1 == KIND_INIT) & ~token_sram_1[5]));
  assign token_index_access = token_index_write | (token_1 & (token_kind_1 == KIND_INDEX_READ));

  always_ff @(posedge clk) begin
    if (reset) begin
      index_enable_2 <= 1'b0;
      index_write_2 <= 1'b0;
    end else begin
      index_enable_2 <= lookup_1 | token_index_access;
      index_write_2 <= token_index_write;
    end
  end

  assign index_addr_1 = lookup_1 ? index : token_addr_1;
  assign index_enable_1 = lookup_1 | token_index_access;
  assign index_write_1 = token_index_write;

  always_ff @(posedge clk) begin
    if (lookup_1 | token_1) begin
      index_addr_2 <= index_addr_1;
    end
  end

endmodule
