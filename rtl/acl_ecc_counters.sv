// Error counters and last failing address of the index and action tables.
// Table 0 counts the index events and table 1+t those of action table t. The
// events are registered once on entry, because the action events come from the
// far end of the spine. A clear from the registers wins over an event.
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

  // events per table
  always_comb begin
    corr_event[0] = index_corr;
    uncorr_event[0] = index_uncorr;
    event_addr[0] = index_addr;
    for (int t = 1; t <= ACTION_TABLES; t++) begin
      corr_event[t] = action_corr & (action_table == 3'(t - 1));
      uncorr_event[t] = action_uncorr & (action_table == 3'(t - 1));
      event_addr[t] = action_addr;
    end
  end

  // saturating counters
  always_ff @(posedge clk) begin
    for (int t = 0; t <= ACTION_TABLES; t++) begin
      if (clk_rst | clear_corr[t]) begin
        corr_count[t] <= '0;
      end else if (corr_event[t] & (corr_count[t] != 16'hffff)) begin
        corr_count[t] <= corr_count[t] + 1'b1;
      end

      if (clk_rst | clear_uncorr[t]) begin
        uncorr_count[t] <= '0;
      end else if (uncorr_event[t] & (uncorr_count[t] != 16'hffff)) begin
        uncorr_count[t] <= uncorr_count[t] + 1'b1;
      end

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
