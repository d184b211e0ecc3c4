// Head registers and read registers of the metadata SRAMs in the band.
// Their controls, address and write data are copied from the input register like a
// channel head. On a lookup every entry's priority and valid bit are registered
// beside the tree, and on a read the selected quarter is registered for the band select.
module acl_slice_meta
  import acl_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  input  logic                                in_lookup,
  input  logic                                in_access,
  input  logic                                in_write,
  input  logic [SRAM_SEL_W-1:0]               in_sram,
  input  logic [BUCKET_W-1:0]                 in_addr,
  input  logic [BUCKET_W-1:0]                 in_bucket,
  input  logic [1:0]                          in_quarter,
  input  logic [WORD_W-1:0]                   in_wdata,

  output logic [META_SRAMS-1:0]               sram_ce,
  output logic [META_SRAMS-1:0]               sram_we,
  output logic [BUCKET_W-1:0]                 sram_addr,
  output logic [WORD_W-1:0]                   sram_wdata,
  input  logic [META_SRAMS-1:0][WORD_W-1:0]   sram_rdata,

  output logic [ENTRIES-1:0][PRIO_W-1:0]      prio,
  output logic [ENTRIES-1:0]                  valid,
  output logic [QUARTER_W-1:0]                rdata
);

  // band head (edge 8)
  logic       head_lookup;
  logic       head_read;
  logic [1:0] head_quarter;
  logic       head_wdata_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_lookup <= 1'b0;
      head_read <= 1'b0;
      sram_ce <= '0;
      sram_we <= '0;
    end else begin
      head_lookup <= in_lookup;
      head_read <= in_access & ~in_write;
      for (int m = 0; m < META_SRAMS; m++) begin
        sram_ce[m] <= in_lookup | (in_access & (in_sram == SRAM_SEL_W'(META_SRAM_BASE + m)));
        sram_we[m] <= in_access & in_write & (in_sram == SRAM_SEL_W'(META_SRAM_BASE + m));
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

  acl_clock_gate u_head_wdata_gate (
    .clk     (clk),
    .enable  (in_access & in_write),
    .scan_en (scan_en),
    .gclk    (head_wdata_clock)
  );

  always_ff @(posedge head_wdata_clock) begin
    sram_wdata <= in_wdata;
  end

  // band controls and read select (edge 9)
  logic                       band_lookup;
  logic                       read_valid;
  logic [META_SRAMS-1:0][3:0] read_pick;

  always_ff @(posedge clk) begin
    if (reset) begin
      band_lookup <= 1'b0;
      read_valid <= 1'b0;
      read_pick <= '0;
    end else begin
      band_lookup <= head_lookup;
      read_valid <= head_read;
      for (int m = 0; m < META_SRAMS; m++) begin
        for (int q = 0; q < 4; q++) begin
          read_pick[m][q] <= head_read & sram_ce[m] & (head_quarter == 2'(q));
        end
      end
    end
  end

  // priority and valid bit of every entry (edge 10)
  logic prio_clock;

  acl_clock_gate u_prio_gate (
    .clk     (clk),
    .enable  (band_lookup),
    .scan_en (scan_en),
    .gclk    (prio_clock)
  );

  always_ff @(posedge prio_clock) begin
    for (int i = 0; i < ENTRIES; i++) begin
      prio[i] <= sram_rdata[i / 16][16 * (i % 16) +: PRIO_W];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        valid[i] <= band_lookup & sram_rdata[i / 16][16 * (i % 16) + PRIO_W];
      end
    end
  end

  // read quarter (edge 10)
  logic [QUARTER_W-1:0] read_word;
  logic                 read_clock;

  always_comb begin
    read_word = '0;
    for (int m = 0; m < META_SRAMS; m++) begin
      for (int q = 0; q < 4; q++) begin
        read_word = read_word | ({QUARTER_W{read_pick[m][q]}} & sram_rdata[m][QUARTER_W * q +: QUARTER_W]);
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
