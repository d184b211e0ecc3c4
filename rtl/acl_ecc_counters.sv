// Error counters and last failing address of the index and action tables.
// Table 0 counts the index events and table 1+t those of action table t. The
// events are registered once on entry, because the action events come from the
// far end of the spine, and once more after the table decode, so that a counter
// sees a plain event bit. A clear from the registers wins over an event.
module acl_ecc_counters
  import acl_pkg::*;
(
  input  logic                          clk,
  input  logic                          clk_rst,

  // events
  input  logic                          idx_ecc_corr,
  input  logic                          idx_ecc_uncorr,
  input  logic [TABLE_ADDR_W-1:0]       idx_ecc_addr,
  input  logic                          act_ecc_corr,
  input  logic                          act_ecc_uncorr,
  input  logic [2:0]                    act_ecc_table,
  input  logic [TABLE_ADDR_W-1:0]       act_ecc_addr,

  // register access
  input  logic [ACTION_TABLES:0]        clear_corr,
  input  logic [ACTION_TABLES:0]        clear_uncorr,
  input  logic [ACTION_TABLES:0]        clear_last,
  output logic [ACTION_TABLES:0][15:0]  corr_count,
  output logic [ACTION_TABLES:0][15:0]  uncorr_count,
  output logic [ACTION_TABLES:0]        last_valid,
  output logic [ACTION_TABLES:0][10:0]  last_addr
);

  logic                    index_corr;
  logic                    index_uncorr;
  logic [TABLE_ADDR_W-1:0] index_addr;
  logic                    action_corr;
  logic                    action_uncorr;
  logic [2:0]              action_table;
  logic [TABLE_ADDR_W-1:0] action_addr;

  logic [ACTION_TABLES:0]  corr_event;
  logic [ACTION_TABLES:0]  uncorr_event;
  logic [ACTION_TABLES:0][TABLE_ADDR_W-1:0] event_addr;

  // event registers
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      index_corr <= 1'b0;
      index_uncorr <= 1'b0;
      action_corr <= 1'b0;
      action_uncorr <= 1'b0;
    end else begin
      index_corr <= idx_ecc_corr;
      index_uncorr <= idx_ecc_uncorr;
      action_corr <= act_ecc_corr;
      action_uncorr <= act_ecc_uncorr;
    end
  end

  // addresses load only with their event
  always_ff @(posedge clk) begin
    if (idx_ecc_corr | idx_ecc_uncorr) begin
      index_addr <= idx_ecc_addr;
    end
    if (act_ecc_corr | act_ecc_uncorr) begin
      action_table <= act_ecc_table;
      action_addr <= act_ecc_addr;
    end
  end

  // events per table, registered
  logic [ACTION_TABLES:0]  corr_table;
  logic [ACTION_TABLES:0]  uncorr_table;
  logic [TABLE_ADDR_W-1:0] index_last;
  logic [TABLE_ADDR_W-1:0] action_last;

  always_comb begin
    corr_table[0] = index_corr;
    uncorr_table[0] = index_uncorr;
    for (int t = 1; t <= ACTION_TABLES; t++) begin
      corr_table[t] = action_corr & (action_table == 3'(t - 1));
      uncorr_table[t] = action_uncorr & (action_table == 3'(t - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (clk_rst) begin
      corr_event <= '0;
      uncorr_event <= '0;
    end else begin
      corr_event <= corr_table;
      uncorr_event <= uncorr_table;
    end
  end

  always_ff @(posedge clk) begin
    if (index_corr | index_uncorr) begin
      index_last <= index_addr;
    end
    if (action_corr | action_uncorr) begin
      action_last <= action_addr;
    end
  end

  always_comb begin
    event_addr[0] = index_last;
    for (int t = 1; t <= ACTION_TABLES; t++) begin
      event_addr[t] = action_last;
    end
  end

  // saturating counters, the correctable ones first
  // Every counter keeps flags of its low nibbles being all ones and of its saturation,
  // so that no carry or saturation test spans more than one nibble and a flag.
  localparam int COUNTERS = 2 * (ACTION_TABLES + 1);
  localparam int NIBBLES = 4;

  logic [COUNTERS-1:0]              count_event;
  logic [COUNTERS-1:0]              count_clear;
  logic [COUNTERS-1:0][15:0]        count;
  logic [COUNTERS-1:0][NIBBLES-2:0] nibble_full;
  logic [COUNTERS-1:0]              count_full;
  logic [COUNTERS-1:0][15:0]        count_next;
  logic [COUNTERS-1:0][NIBBLES-2:0] nibble_full_next;
  logic [COUNTERS-1:0]              count_full_next;

  assign count_event = {uncorr_event, corr_event};
  assign count_clear = {clear_uncorr, clear_corr};
  assign corr_count = count[ACTION_TABLES:0];
  assign uncorr_count = count[COUNTERS-1:ACTION_TABLES+1];

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      for (int g = 0; g < NIBBLES; g++) begin
        logic [3:0] nibble;
        logic       carry_in;
        nibble = count[c][4 * g +: 4];
        carry_in = 1'b1;
        for (int h = 0; h < g; h++) begin
          carry_in = carry_in & nibble_full[c][h];
        end
        for (int b = 0; b < 4; b++) begin
          logic bit_carry;
          bit_carry = carry_in;
          for (int i = 0; i < b; i++) begin
            bit_carry = bit_carry & nibble[i];
          end
          count_next[c][4 * g + b] = nibble[b] ^ bit_carry;
        end
        if (g < NIBBLES - 1) begin
          nibble_full_next[c][g] = carry_in ? (nibble == 4'he) : nibble_full[c][g];
        end
      end
      count_full_next[c] = (count[c] == 16'hfffe);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (clk_rst | count_clear[c]) begin
        count[c] <= '0;
        nibble_full[c] <= '0;
        count_full[c] <= 1'b0;
      end else if (count_event[c] & ~count_full[c]) begin
        count[c] <= count_next[c];
        nibble_full[c] <= nibble_full_next[c];
        count_full[c] <= count_full_next[c];
      end
    end
  end

  // last failing address
  always_ff @(posedge clk) begin
    for (int t = 0; t <= ACTION_TABLES; t++) begin
      if (clk_rst | clear_last[t]) begin
        last_valid[t] <= 1'b0;
        last_addr[t] <= '0;
      end else if (corr_event[t] | uncorr_event[t]) begin
        last_valid[t] <= 1'b1;
        last_addr[t] <= event_addr[t];
      end
    end
  end

endmodule
