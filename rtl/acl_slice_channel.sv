// One logic channel and the two SRAM columns that face it.
// The head registers take the key, address, write data and SRAM controls from the
// input register, and drive the SRAM pins of both columns. One key copy per two
// SRAM rows feeds the comparators of those rows, and a read returns the selected
// quarter of the addressed SRAM through a channel register near the head.
module acl_slice_channel
  import acl_pkg::*;
#(
  parameter  int CHANNEL = 0,
  localparam int FIRST = 2 * SRAM_ROWS * CHANNEL,
  localparam int COUNT = (ENTRIES - FIRST < 2 * SRAM_ROWS) ? ENTRIES - FIRST : 2 * SRAM_ROWS
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  input  logic                              in_lookup,
  input  logic                              in_access,
  input  logic                              in_write,
  input  logic [SRAM_SEL_W-1:0]             in_sram,
  input  logic [BUCKET_W-1:0]               in_addr,
  input  logic [BUCKET_W-1:0]               in_bucket,
  input  logic [1:0]                        in_quarter,
  input  logic [KEY_W-1:0]                  in_key,
  input  logic [WORD_W-1:0]                 in_wdata,

  output logic [COUNT-1:0]                  sram_ce,
  output logic [COUNT-1:0]                  sram_we,
  output logic [BUCKET_W-1:0]               sram_addr,
  output logic [WORD_W-1:0]                 sram_wdata,
  input  logic [COUNT-1:0][WORD_W-1:0]      sram_rdata,

  output logic [COUNT-1:0]                  match,
  output logic [QUARTER_W-1:0]              rdata
);

  localparam int ROWS_USED = (COUNT < SRAM_ROWS) ? COUNT : SRAM_ROWS;
  localparam int GROUPS = (ROWS_USED + 1) / 2;

  // channel head (edge 8)
  logic                  head_lookup;
  logic                  head_read;
  logic [1:0]            head_quarter;
  logic [KEY_W-1:0]      head_key;
  logic                  head_key_clock;
  logic                  head_wdata_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_lookup <= 1'b0;
      head_read <= 1'b0;
      sram_ce <= '0;
      sram_we <= '0;
    end else begin
      head_lookup <= in_lookup;
      head_read <= in_access & ~in_write;
      for (int k = 0; k < COUNT; k++) begin
        sram_ce[k] <= in_lookup | (in_access & (in_sram == SRAM_SEL_W'(FIRST + k)));
        sram_we[k] <= in_access & in_write & (in_sram == SRAM_SEL_W'(FIRST + k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_lookup) begin
      sram_addr <= in_bucket;
    end else if (in_access) begin
      sram_addr <= in_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (in_access) begin
      head_quarter <= in_quarter;
    end
  end

  acl_clock_gate u_head_key_gate (
    .clk     (clk),
    .enable  (in_lookup),
    .scan_en (scan_en),
    .gclk    (head_key_clock)
  );

  always_ff @(posedge head_key_clock) begin
    head_key <= in_key;
  end

  acl_clock_gate u_head_wdata_gate (
    .clk     (clk),
    .enable  (in_access & in_write),
    .scan_en (scan_en),
    .gclk    (head_wdata_clock)
  );

  always_ff @(posedge head_wdata_clock) begin
    sram_wdata <= in_wdata;
  end

  // local key copies, one per two rows (edge 9)
  logic [KEY_W-1:0] group_key [GROUPS];
  logic             group_valid [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [KEY_W-1:0] key;
    logic             valid;
    logic             key_clock;

    acl_clock_gate u_key_gate (
      .clk     (clk),
      .enable  (head_lookup),
      .scan_en (scan_en),
      .gclk    (key_clock)
    );

    always_ff @(posedge key_clock) begin
      key <= head_key;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        valid <= 1'b0;
      end else begin
        valid <= head_lookup;
      end
    end

    assign group_key[g] = key;
    assign group_valid[g] = valid;
  end

  // comparators beside each SRAM (edge 10)
  for (genvar k = 0; k < COUNT; k++) begin : g_entry
    acl_slice_compare u_compare (
      .clk   (clk),
      .reset (reset),
      .valid (group_valid[(k % SRAM_ROWS) / 2]),
      .key   (group_key[(k % SRAM_ROWS) / 2]),
      .word  (sram_rdata[k]),
      .match (match[k])
    );
  end

  // SRAM and quarter select (edge 9)
  logic                  read_valid;
  logic [COUNT-1:0][3:0] read_pick;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_pick <= '0;
    end else begin
      read_valid <= head_read;
      for (int k = 0; k < COUNT; k++) begin
        for (int q = 0; q < 4; q++) begin
          read_pick[k][q] <= head_read & sram_ce[k] & (head_quarter == 2'(q));
        end
      end
    end
  end

  // quarter select at each SRAM, then AND-OR over the channel (edge 10)
  logic [QUARTER_W-1:0] read_word;
  logic                 read_clock;

  always_comb begin
    read_word = '0;
    for (int k = 0; k < COUNT; k++) begin
      for (int q = 0; q < 4; q++) begin
        read_word = read_word | ({QUARTER_W{read_pick[k][q]}} & sram_rdata[k][QUARTER_W * q +: QUARTER_W]);
      end
    end
  end

  acl_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_valid),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    rdata <= read_word;
  end

endmodule
