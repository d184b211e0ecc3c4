// Result register, token completion and action read results (edge 20)
module acl_result
  import acl_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // slot at edge 19 and its corrected action word
  input  logic                          result_19,
  input  logic                          hit_19,
  input  logic                          error_19,
  input  logic [RULE_W-1:0]             rule_19,
  input  logic                          read_19,
  input  logic [2:0]                    table_19,
  input  logic [TABLE_ADDR_W-1:0]       addr_19,
  input  logic                          token_19,
  input  logic [2:0]                    token_kind_19,
  input  logic [ECC_DATA_W-1:0]         action_19,
  input  logic [ECC_CHECK_W-1:0]        check_19,
  input  logic                          corrected_19,
  input  logic                          uncorrectable_19,

  input  logic [ACTION_W-1:0]           cfg_default_action,

  // result port
  output logic                          res_valid,
  output logic                          res_hit,
  output logic                          res_error,
  output logic [RULE_W-1:0]             res_rule,
  output logic [ACTION_W-1:0]           res_action,

  // to the table access engine
  output logic                          tok_done,
  output logic                          act_rd_valid,
  output logic [31:0]                   act_rd_data,
  output logic [6:0]                    act_rd_check,
  output logic                          act_rd_corr,
  output logic                          act_rd_uncorr,
  output logic                          act_ecc_corr,
  output logic                          act_ecc_uncorr,
  output logic [2:0]                    act_ecc_table,
  output logic [TABLE_ADDR_W-1:0]       act_ecc_addr
);

  localparam logic [2:0] KIND_ACTION_READ = 3'd2;
  localparam logic [2:0] KIND_APPLY = 3'd6;

  // default action copy, loaded as the configuration token leaves
  logic [ACTION_W-1:0] default_action;

  always_ff @(posedge clk) begin
    if (reset) begin
      default_action <= '0;
    end else if (token_19 & (token_kind_19 == KIND_APPLY)) begin
      default_action <= cfg_default_action;
    end
  end

  // result port; every field is 0 without res_valid
  // The uncorrectable flag of the action word comes last, so both choices of the
  // action are formed from the early flags, the reset included, and the flag only
  // picks one of them.
  logic                pick_action;
  logic                pick_default;
  logic [ACTION_W-1:0] action_good;
  logic [ACTION_W-1:0] action_bad;

  assign pick_action = ~reset & result_19 & hit_19;
  assign pick_default = ~reset & result_19 & ~hit_19;
  assign action_good = ({ACTION_W{pick_action}} & action_19)
                     | ({ACTION_W{pick_default}} & default_action);
  assign action_bad = {ACTION_W{pick_action | pick_default}} & default_action;

  always_ff @(posedge clk) begin
    res_action <= uncorrectable_19 ? action_bad : action_good;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
      res_hit <= 1'b0;
      res_error <= 1'b0;
      res_rule <= '0;
    end else begin
      res_valid <= result_19;
      res_hit <= hit_19;
      res_error <= result_19 & (error_19 | (hit_19 & uncorrectable_19));
      res_rule <= hit_19 ? rule_19 : '0;
    end
  end

  // token completion and action read results
  always_ff @(posedge clk) begin
    if (reset) begin
      tok_done <= 1'b0;
      act_rd_valid <= 1'b0;
      act_ecc_corr <= 1'b0;
      act_ecc_uncorr <= 1'b0;
    end else begin
      tok_done <= token_19;
      act_rd_valid <= token_19 & (token_kind_19 == KIND_ACTION_READ);
      act_ecc_corr <= read_19 & corrected_19;
      act_ecc_uncorr <= read_19 & uncorrectable_19;
    end
  end

  // The read results load behind a clock gate, so that the decode meets no load
  // multiplexer.
  logic read_clock;

  acl_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_19),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    act_rd_data <= action_19;
    act_rd_check <= check_19;
    act_ecc_table <= table_19;
    act_ecc_addr <= addr_19;
  end

  assign act_rd_corr = act_ecc_corr;
  assign act_rd_uncorr = act_ecc_uncorr;

endmodule
