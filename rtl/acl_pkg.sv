// HARRIER-ACL sizes and shared types
package acl_pkg;

  // sizing parameter: entries per bucket (24 to 48)
  localparam int ENTRIES = 40;

  // fixed sizes
  localparam int SLICES = 4;
  localparam int BUCKETS = 64;
  localparam int BUCKET_W = 6;
  localparam int CHAIN_W = 2;
  localparam int KEY_W = 128;
  localparam int HDR_W = 512;
  localparam int PRIO_W = 12;
  localparam int ENTRY_W = 6;
  localparam int SRAM_SEL_W = 6;
  localparam int WORD_W = 256;
  localparam int QUARTER_W = 64;
  localparam int ACTION_W = 32;
  localparam int ECC_DATA_W = 32;
  localparam int ECC_CHECK_W = 7;
  localparam int ECC_WORD_W = ECC_DATA_W + ECC_CHECK_W;
  localparam int TABLE_ADDR_W = 11;
  localparam int TABLE_DEPTH = 2048;

  // derived sizes
  localparam int META_SRAMS = (ENTRIES + 15) / 16;
  localparam int SLICE_SRAMS = ENTRIES + META_SRAMS;
  localparam int META_SRAM_BASE = 48;
  localparam int RULES = SLICES * BUCKETS * ENTRIES;
  localparam int RULE_W = 14;
  localparam int ACTION_TABLES = (ENTRIES + 7) / 8;

  // slice SRAM arrangement: columns of entry SRAMs, two columns facing each channel
  localparam int SRAM_ROWS = (ENTRIES <= 24) ? 4 : 5;
  localparam int SRAM_COLUMNS = (ENTRIES + SRAM_ROWS - 1) / SRAM_ROWS;
  localparam int CHANNELS = (SRAM_COLUMNS + 1) / 2;

  // rule index of slice, bucket and entry
  function automatic logic [RULE_W-1:0] rule_index(input logic [1:0] slice,
                                                   input logic [BUCKET_W-1:0] bucket,
                                                   input logic [ENTRY_W-1:0] entry);
    rule_index = RULE_W'(slice) * RULE_W'(BUCKETS * ENTRIES) + RULE_W'(bucket) * RULE_W'(ENTRIES) + RULE_W'(entry);
  endfunction

endpackage
