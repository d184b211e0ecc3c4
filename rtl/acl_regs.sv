// Register block and the clk half of the register bridge.
// A request is taken when its toggle changes. Its address is decoded, its data is
// copied and a command word is checked into clk registers, and the request is
// carried out from those in the next cycle. Reads and plain writes are answered at
// once. A valid command and a write of a steering register start the engine, which
// gives the answer when its tokens are done.
module acl_regs
  import acl_pkg::*;
(
  input  logic                             clk,
  input  logic                             clk_rst,
  input  logic                             clk_hold,
  input  logic                             areset_clk,

  // bridge from aclk
  input  logic                             request_toggle,
  input  logic                             request_write,
  input  logic [13:0]                      request_addr,
  input  logic [31:0]                      request_wdata,
  output logic                             response_toggle,
  output logic                             response_error,
  output logic [31:0]                      response_data,
  output logic                             link_open,

  // engine
  output logic                             start,
  output logic [2:0]                       start_kind,
  output logic                             cmd_raw,
  output logic [1:0]                       cmd_slice,
  output logic [SRAM_SEL_W-1:0]            cmd_sram,
  output logic [TABLE_ADDR_W-1:0]          cmd_addr,
  output logic [7:0][31:0]                 data,
  input  logic                             engine_busy,
  input  logic                             engine_init,
  input  logic                             engine_respond,
  input  logic                             engine_abandoned,
  input  logic [7:0]                       data_load,
  input  logic [QUARTER_W-1:0]             data_value,
  input  logic                             read_flags_load,
  input  logic                             read_corr,
  input  logic                             read_uncorr,

  // error counters
  output logic [ACTION_TABLES:0]           clear_corr,
  output logic [ACTION_TABLES:0]           clear_uncorr,
  output logic [ACTION_TABLES:0]           clear_last,
  input  logic [ACTION_TABLES:0][15:0]     corr_count,
  input  logic [ACTION_TABLES:0][15:0]     uncorr_count,
  input  logic [ACTION_TABLES:0]           last_valid,
  input  logic [ACTION_TABLES:0][10:0]     last_addr,

  // lookup control and steering
  input  logic                             hdr_ready_now,
  output logic                             lookup_enable,
  output logic [15:0][5:0]                 cfg_key_offset,
  output logic [10:0][8:0]                 cfg_index_pos,
  output logic [31:0]                      cfg_default_action
);

  localparam logic [31:0] ID_VALUE = {16'h4841, 8'(ACTION_TABLES), 8'(ENTRIES)};
  localparam logic [2:0] KIND_APPLY = 3'd6;
  localparam logic [2:0] KIND_INIT = 3'd7;

  logic        request_sync;
  logic        request_seen;
  logic        bridge_rst;
  logic        take;

  // decoded request, one select line per register
  logic        access_valid;
  logic        access_write;
  logic        select_id;
  logic        select_ctrl;
  logic        select_status;
  logic        select_cmd;
  logic        select_default;
  logic [15:0] select_key;
  logic [10:0] select_index;
  logic [7:0]  select_data;
  logic [ACTION_TABLES:0] select_corr;
  logic [ACTION_TABLES:0] select_uncorr;
  logic [ACTION_TABLES:0] select_last;
  logic        select_keys;
  logic        select_indexes;
  logic        select_datas;
  logic        select_ecc;
  logic        select_mapped;
  logic [31:0] access_data;
  logic        access_command_ok;
  logic [2:0]  access_command_kind;

  // registers
  logic        enable;
  logic [1:0]  cmd_op;
  logic [1:0]  cmd_table;
  logic [31:0] default_action;
  logic [15:0][5:0] key_offset;
  logic [10:0][6:0] index_bit;
  logic        rd_corr;
  logic        rd_uncorr;

  // execution
  logic        locked;
  logic        command_ok;
  logic [2:0]  command_kind;
  logic        execute_write;
  logic        write_ctrl;
  logic        write_cmd;
  logic        write_default;
  logic        write_key;
  logic        write_index;
  logic        write_data;
  logic        write_ecc;
  logic        write_status;
  logic        mapped;
  logic        accepted;
  logic        deferred;
  logic        immediate;
  logic        immediate_error;
  logic [31:0] read_value;

  // request toggle
  acl_sync u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  assign bridge_rst = clk_rst | areset_clk;
  assign locked = engine_busy | start | engine_respond;
  assign take = (request_sync ^ request_seen) & !bridge_rst & !clk_hold & !access_valid & !locked;

  always_ff @(posedge clk) begin
    if (bridge_rst) begin
      request_seen <= 1'b0;
    end else if (take) begin
      request_seen <= request_sync;
    end
  end

  // address decode, with the groups that the execution needs ORed ahead
  logic        decode_id;
  logic        decode_ctrl;
  logic        decode_status;
  logic        decode_cmd;
  logic        decode_default;
  logic [15:0] decode_key;
  logic [10:0] decode_index;
  logic [7:0]  decode_data;
  logic [ACTION_TABLES:0] decode_corr;
  logic [ACTION_TABLES:0] decode_uncorr;
  logic [ACTION_TABLES:0] decode_last;
  logic        decode_ecc;

  always_comb begin
    decode_id = request_addr == 14'h0000;
    decode_ctrl = request_addr == 14'h0001;
    decode_status = request_addr == 14'h0002;
    decode_cmd = request_addr == 14'h0003;
    decode_default = request_addr == 14'h0004;
    for (int i = 0; i < 16; i++) begin
      decode_key[i] = request_addr == 14'h0010 + 14'(i);
    end
    for (int j = 0; j < 11; j++) begin
      decode_index[j] = request_addr == 14'h0020 + 14'(j);
    end
    for (int w = 0; w < 8; w++) begin
      decode_data[w] = request_addr == 14'h0040 + 14'(w);
    end
    for (int t = 0; t <= ACTION_TABLES; t++) begin
      decode_corr[t] = request_addr == 14'h0080 + 14'(4 * t);
      decode_uncorr[t] = request_addr == 14'h0081 + 14'(4 * t);
      decode_last[t] = request_addr == 14'h0082 + 14'(4 * t);
    end
    decode_ecc = |{decode_corr, decode_uncorr, decode_last};
  end

  always_ff @(posedge clk) begin
    if (clk_rst) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      select_id <= 1'b0;
      select_ctrl <= 1'b0;
      select_status <= 1'b0;
      select_cmd <= 1'b0;
      select_default <= 1'b0;
      select_key <= '0;
      select_index <= '0;
      select_data <= '0;
      select_corr <= '0;
      select_uncorr <= '0;
      select_last <= '0;
      select_keys <= 1'b0;
      select_indexes <= 1'b0;
      select_datas <= 1'b0;
      select_ecc <= 1'b0;
      select_mapped <= 1'b0;
      access_command_ok <= 1'b0;
      access_command_kind <= '0;
    end else begin
      access_valid <= take;
      if (take) begin
        access_write <= request_write;
        select_id <= decode_id;
        select_ctrl <= decode_ctrl;
        select_status <= decode_status;
        select_cmd <= decode_cmd;
        select_default <= decode_default;
        select_key <= decode_key;
        select_index <= decode_index;
        select_data <= decode_data;
        select_corr <= decode_corr;
        select_uncorr <= decode_uncorr;
        select_last <= decode_last;
        select_keys <= |decode_key;
        select_indexes <= |decode_index;
        select_datas <= |decode_data;
        select_ecc <= decode_ecc;
        select_mapped <= decode_id | decode_ctrl | decode_status | decode_cmd | decode_default
                       | (|decode_key) | (|decode_index) | (|decode_data) | decode_ecc;
        access_command_ok <= command_ok;
        access_command_kind <= command_kind;
      end
    end
  end

  // The write data is copied at the take without a reset, since every use waits
  // for access_valid.
  always_ff @(posedge clk) begin
    if (take) begin
      access_data <= request_wdata;
    end
  end

  // command check
  always_comb begin
    logic [1:0] op;
    logic [1:0] table_select;
    logic [5:0] sram;
    logic [10:0] addr;
    logic sram_exists;

    op = request_wdata[1:0];
    table_select = request_wdata[5:4];
    sram = request_wdata[13:8];
    addr = request_wdata[26:16];
    sram_exists = (sram < 6'(ENTRIES))
                | ((sram >= 6'(META_SRAM_BASE)) & (sram < 6'(META_SRAM_BASE + META_SRAMS)));

    case (table_select)
      2'd0: command_ok = 1'b1;
      2'd1: command_ok = sram < 6'(ACTION_TABLES);
      2'd2: command_ok = sram_exists & (addr < 11'd64);
      default: command_ok = 1'b0;
    endcase
    if (op == 2'd2) begin
      command_ok = 1'b1;
    end
    if (op == 2'd3) begin
      command_ok = 1'b0;
    end

    command_kind = (op == 2'd2) ? KIND_INIT : {table_select, op[0]};
  end

  // execution of the decoded request
  always_comb begin
    execute_write = access_valid & access_write;
    write_ctrl = execute_write & select_ctrl;
    write_status = execute_write & select_status;
    write_ecc = execute_write & select_ecc;
    write_cmd = execute_write & select_cmd & access_command_ok & !locked;
    write_default = execute_write & select_default & !locked;
    write_key = execute_write & select_keys & !locked;
    write_index = execute_write & select_indexes & !locked;
    write_data = execute_write & select_datas & !locked;

    mapped = select_mapped;
    accepted = write_ctrl | write_status | write_ecc | write_cmd | write_default
             | write_key | write_index | write_data;
    deferred = write_cmd | write_default | write_key | write_index;
    immediate = access_valid & !deferred;
    immediate_error = access_write ? !accepted : !mapped;
  end

  // counter clears
  assign clear_corr = {(ACTION_TABLES + 1){execute_write}} & select_corr;
  assign clear_uncorr = {(ACTION_TABLES + 1){execute_write}} & select_uncorr;
  assign clear_last = {(ACTION_TABLES + 1){execute_write}} & select_last;

  // read data
  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = read_value | ID_VALUE;
    end
    if (select_ctrl) begin
      read_value = read_value | 32'(enable);
    end
    if (select_status) begin
      read_value = read_value | {23'd0, hdr_ready_now, 2'd0, rd_uncorr, rd_corr, 4'd0};
    end
    if (select_cmd) begin
      read_value = read_value | {5'd0, cmd_addr, 2'd0, cmd_sram, cmd_slice, cmd_table,
                                 1'b0, cmd_raw, cmd_op};
    end
    if (select_default) begin
      read_value = read_value | default_action;
    end
    for (int i = 0; i < 16; i++) begin
      if (select_key[i]) begin
        read_value = read_value | 32'(key_offset[i]);
      end
    end
    for (int j = 0; j < 11; j++) begin
      if (select_index[j]) begin
        read_value = read_value | 32'(index_bit[j]);
      end
    end
    for (int w = 0; w < 8; w++) begin
      if (select_data[w]) begin
        read_value = read_value | data[w];
      end
    end
    for (int t = 0; t <= ACTION_TABLES; t++) begin
      if (select_corr[t]) begin
        read_value = read_value | 32'(corr_count[t]);
      end
      if (select_uncorr[t]) begin
        read_value = read_value | 32'(uncorr_count[t]);
      end
      if (select_last[t]) begin
        read_value = read_value | {last_valid[t], 20'd0, last_addr[t]};
      end
    end
  end

  // configuration and command registers
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      enable <= 1'b0;
      cmd_op <= '0;
      cmd_raw <= 1'b0;
      cmd_table <= '0;
      cmd_slice <= '0;
      cmd_sram <= '0;
      cmd_addr <= '0;
      default_action <= '0;
      key_offset <= '0;
      index_bit <= '0;
    end else begin
      if (write_ctrl) begin
        enable <= access_data[0];
      end
      if (write_cmd) begin
        cmd_op <= access_data[1:0];
        cmd_raw <= access_data[2];
        cmd_table <= access_data[5:4];
        cmd_slice <= access_data[7:6];
        cmd_sram <= access_data[13:8];
        cmd_addr <= access_data[26:16];
      end
      if (write_default) begin
        default_action <= access_data;
      end
      for (int i = 0; i < 16; i++) begin
        if (write_key & select_key[i]) begin
          key_offset[i] <= access_data[5:0];
        end
      end
      for (int j = 0; j < 11; j++) begin
        if (write_index & select_index[j]) begin
          index_bit[j] <= access_data[6:0];
        end
      end
    end
  end

  // data registers and read flags
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      data <= '0;
      rd_corr <= 1'b0;
      rd_uncorr <= 1'b0;
    end else begin
      for (int w = 0; w < 8; w++) begin
        if (write_data & select_data[w]) begin
          data[w] <= access_data;
        end else if (data_load[w]) begin
          data[w] <= data_value[32 * (w % 2) +: 32];
        end
      end
      if (read_flags_load) begin
        rd_corr <= read_corr;
        rd_uncorr <= read_uncorr;
      end
    end
  end

  // engine start
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      start <= 1'b0;
      start_kind <= '0;
    end else begin
      start <= deferred;
      if (deferred) begin
        start_kind <= write_cmd ? access_command_kind : KIND_APPLY;
      end
    end
  end

  // response toggle, cleared by either reset
  always_ff @(posedge clk) begin
    if (bridge_rst) begin
      response_toggle <= 1'b0;
    end else if (immediate | engine_respond) begin
      response_toggle <= !response_toggle;
    end

    if (clk_rst) begin
      response_error <= 1'b0;
      response_data <= '0;
    end else if (immediate) begin
      response_error <= immediate_error;
      response_data <= access_write ? '0 : read_value;
    end else if (engine_respond) begin
      response_error <= 1'b0;
      response_data <= '0;
    end
  end

  // bridge open: both domains out of reset and no abandoned access running
  always_ff @(posedge clk) begin
    link_open <= !clk_hold & !clk_rst & !areset_clk & !engine_abandoned;
  end

  // lookup control
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      lookup_enable <= 1'b0;
    end else begin
      lookup_enable <= enable & !engine_init & !(start & (start_kind == KIND_INIT));
    end
  end

  // index bit positions, recomputed from the shadow registers every cycle
  always_ff @(posedge clk) begin
    for (int j = 0; j < 11; j++) begin
      if (clk_rst) begin
        cfg_index_pos[j] <= '0;
      end else begin
        cfg_index_pos[j] <= {key_offset[index_bit[j][6:3]], index_bit[j][2:0]};
      end
    end
  end

  assign cfg_key_offset = key_offset;
  assign cfg_default_action = default_action;

endmodule
