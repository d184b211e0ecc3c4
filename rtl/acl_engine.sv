// Table access engine.
// A command or a configuration apply becomes one or more tokens that the
// datapath puts into free slots of the lookup pipeline. A slice read streams its
// four quarters and init streams one token for every SRAM word, each token
// advancing on its take, and the access is done at the tok_done of its last
// token. An access that aresetn catches is still finished but gives no answer.
module acl_engine
  import acl_pkg::*;
(
  input  logic                        clk,
  input  logic                        clk_rst,
  input  logic                        areset_clk,

  // start from the registers
  input  logic                        start,
  input  logic [2:0]                  start_kind,
  input  logic                        cmd_raw,
  input  logic [1:0]                  cmd_slice,
  input  logic [SRAM_SEL_W-1:0]       cmd_sram,
  input  logic [TABLE_ADDR_W-1:0]     cmd_addr,
  input  logic [7:0][31:0]            data,

  // state and results to the registers
  output logic                        busy,
  output logic                        init_active,
  output logic                        respond,
  output logic                        abandoned,
  output logic [7:0]                  data_load,
  output logic [QUARTER_W-1:0]        data_value,
  output logic                        read_flags_load,
  output logic                        read_corr,
  output logic                        read_uncorr,

  // tokens
  output logic                        tok_req,
  output logic [2:0]                  tok_kind,
  output logic [1:0]                  tok_slice,
  output logic [SRAM_SEL_W-1:0]       tok_sram,
  output logic [TABLE_ADDR_W-1:0]     tok_addr,
  output logic [1:0]                  tok_quarter,
  input  logic                        tok_take,
  output logic [ECC_WORD_W-1:0]       tok_word,
  output logic [WORD_W-1:0]           tok_wdata,
  input  logic                        tok_done,

  // read results
  input  logic                        idx_rd_valid,
  input  logic [31:0]                 idx_rd_data,
  input  logic [6:0]                  idx_rd_check,
  input  logic                        idx_rd_corr,
  input  logic                        idx_rd_uncorr,
  input  logic                        act_rd_valid,
  input  logic [31:0]                 act_rd_data,
  input  logic [6:0]                  act_rd_check,
  input  logic                        act_rd_corr,
  input  logic                        act_rd_uncorr,
  input  logic                        slc_rd_valid,
  input  logic [1:0]                  slc_rd_quarter,
  input  logic [QUARTER_W-1:0]        slc_rd_data
);

  localparam logic [2:0] KIND_INDEX_READ = 3'd0;
  localparam logic [2:0] KIND_ACTION_READ = 3'd2;
  localparam logic [2:0] KIND_SLICE_READ = 3'd4;
  localparam logic [2:0] KIND_INIT = 3'd7;

  // Init covers every slice SRAM number up to the last metadata SRAM at 64
  // words each. The token number runs past 2,047, so the index and action
  // tables see their low words zeroed a second time, which is harmless.
  localparam int INIT_TOKENS = BUCKETS * (META_SRAM_BASE + META_SRAMS);
  localparam int COUNT_W = 12;
  localparam logic [COUNT_W-1:0] INIT_LAST = COUNT_W'(INIT_TOKENS - 1);

  logic [2:0]            kind;
  logic                  init_mode;
  logic [COUNT_W-1:0]    issue_next;
  logic [COUNT_W-1:0]    issue_carry;
  logic                  issue_last;
  logic [COUNT_W-1:0]    done_next;
  logic                  done_last;
  logic                  single_token;
  logic [COUNT_W-1:0]    last_token;
  logic                  take;
  logic                  done;
  logic                  finish;
  logic [ECC_WORD_W-1:0] encoded_word;

  logic                  word_capture;
  logic                  slice_capture;
  logic                  word_valid;
  logic                  slice_valid;
  logic [1:0]            slice_quarter;

  // write word
  acl_ecc_encode u_encode (
    .data (data[0]),
    .word (encoded_word)
  );

  // The carry into each bit of an increment is an AND of the lower bits, which
  // synthesis builds as a tree and not as a ripple chain.
  function automatic logic [COUNT_W-1:0] carries(input logic [COUNT_W-1:0] count);
    for (int i = 0; i < COUNT_W; i++) begin
      carries[i] = &(count | ~COUNT_W'((1 << i) - 1));
    end
  endfunction

  // token count
  // The counters hold the number of the next token, and the flags say whether the
  // current one is the last, so that a take or a done only selects registered values.
  // The issue count also keeps the carries of its next increment, because tok_take
  // comes late from hdr_valid and should meet no more than an AND and an XOR.
  always_comb begin
    case (kind)
      KIND_INIT: last_token = INIT_LAST;
      KIND_SLICE_READ: last_token = COUNT_W'(3);
      default: last_token = '0;
    endcase
    single_token = (start_kind != KIND_INIT) & (start_kind != KIND_SLICE_READ);
    take = tok_req & tok_take;
    finish = busy & done & done_last;
  end

  // sequencing
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      busy <= 1'b0;
      kind <= '0;
      init_mode <= 1'b0;
      tok_req <= 1'b0;
      issue_next <= COUNT_W'(1);
      issue_carry <= carries(COUNT_W'(1));
      issue_last <= 1'b1;
      done_next <= COUNT_W'(1);
      done_last <= 1'b1;
      respond <= 1'b0;
    end else begin
      respond <= finish & !abandoned & !areset_clk;

      if (start) begin
        busy <= 1'b1;
        kind <= start_kind;
        init_mode <= start_kind == KIND_INIT;
        tok_req <= 1'b1;
        issue_next <= COUNT_W'(1);
        issue_carry <= carries(COUNT_W'(1));
        issue_last <= single_token;
        done_next <= COUNT_W'(1);
        done_last <= single_token;
      end else begin
        if (take) begin
          if (issue_last) begin
            tok_req <= 1'b0;
          end else begin
            issue_next <= issue_next ^ issue_carry;
            issue_carry <= carries(issue_next ^ issue_carry);
            issue_last <= issue_next == last_token;
          end
        end
        if (busy & done) begin
          if (finish) begin
            busy <= 1'b0;
          end else begin
            done_next <= done_next ^ carries(done_next);
            done_last <= done_next == last_token;
          end
        end
      end
    end
  end

  // token fields, registered so that they leave on flops
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      tok_slice <= '0;
      tok_sram <= '0;
      tok_addr <= '0;
      tok_quarter <= '0;
    end else if (start) begin
      tok_slice <= cmd_slice;
      tok_sram <= (start_kind == KIND_INIT) ? '0 : cmd_sram;
      tok_addr <= (start_kind == KIND_INIT) ? '0 : cmd_addr;
      tok_quarter <= '0;
    end else if (take & ~issue_last) begin
      tok_quarter <= issue_next[1:0];
      if (init_mode) begin
        tok_sram <= issue_next[11:6];
        tok_addr <= issue_next[10:0];
      end
    end
  end

  assign tok_kind = kind;
  assign init_active = busy & init_mode;

  // abandoned access after aresetn
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      abandoned <= 1'b0;
    end else if (areset_clk & (busy | start)) begin
      abandoned <= 1'b1;
    end else if (!busy & !start) begin
      abandoned <= 1'b0;
    end
  end

  // held write data
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      tok_word <= '0;
    end else if (start) begin
      if (start_kind == KIND_INIT) begin
        tok_word <= '0;
      end else if (cmd_raw) begin
        tok_word <= {data[1][6:0], data[0]};
      end else begin
        tok_word <= encoded_word;
      end
    end
  end

  assign tok_wdata = init_mode ? '0 : data;

  // Results are registered on entry, since they come from the middle and the
  // east end of the spine. tok_done takes the same stage so that the last read
  // data is in place when the access finishes.
  always_comb begin
    word_capture = busy & (((kind == KIND_INDEX_READ) & idx_rd_valid)
                         | ((kind == KIND_ACTION_READ) & act_rd_valid));
    slice_capture = busy & (kind == KIND_SLICE_READ) & slc_rd_valid;
  end

  always_ff @(posedge clk) begin
    if (clk_rst) begin
      done <= 1'b0;
      word_valid <= 1'b0;
      slice_valid <= 1'b0;
    end else begin
      done <= tok_done;
      word_valid <= word_capture;
      slice_valid <= slice_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (slice_capture) begin
      slice_quarter <= slc_rd_quarter;
      data_value <= slc_rd_data;
    end else if (word_capture) begin
      slice_quarter <= 2'd0;
      if (kind == KIND_INDEX_READ) begin
        data_value <= {25'd0, idx_rd_check, idx_rd_data};
        read_corr <= idx_rd_corr;
        read_uncorr <= idx_rd_uncorr;
      end else begin
        data_value <= {25'd0, act_rd_check, act_rd_data};
        read_corr <= act_rd_corr;
        read_uncorr <= act_rd_uncorr;
      end
    end
  end

  // data register loads, a quarter word at a time
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      data_load[w] = (word_valid | slice_valid) & (slice_quarter == 2'(w / 2));
    end
    read_flags_load = word_valid;
  end

endmodule
