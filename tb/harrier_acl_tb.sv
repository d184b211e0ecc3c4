`timescale 1ns/1ps

// Self-checking top-level testbench of HARRIER-ACL
module harrier_acl_tb;

  import acl_tb_pkg::*;

  localparam int LATENCY = 20;
  localparam int LATENCY_LIMIT = 22;
  localparam int WAIT_LIMIT = 20000;
  localparam int ERROR_LIMIT = 10;
  localparam int COUNTER_MAX = 65535;
  localparam int RECORD_LIMIT = 32768;
  localparam int TICKETS = 256;

  localparam int CHANGE_NONE = 0;
  localparam int CHANGE_INDEX = 1;
  localparam int CHANGE_ACTION = 2;
  localparam int CHANGE_SLICE = 3;
  localparam int CHANGE_INIT = 4;
  localparam int CHANGE_KEY_OFFSET = 5;
  localparam int CHANGE_INDEX_BIT = 6;
  localparam int CHANGE_DEFAULT = 7;

  localparam int SOURCE_OFF = 0;
  localparam int SOURCE_RANDOM = 1;
  localparam int SOURCE_QUEUE = 2;

  localparam int REQUEST_PENDING = 0;
  localparam int REQUEST_ANSWERED = 1;
  localparam int REQUEST_DROPPED = 2;

  // clocks and resets
  real  period_ns;
  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;

  // ports
  logic          hdr_valid;
  logic [511:0]  hdr_key;
  wire           hdr_ready;
  wire           res_valid;
  wire           res_hit;
  wire           res_error;
  wire [13:0]    res_rule;
  wire [31:0]    res_action;
  logic [1087:0] pkt_wr_in;
  wire [1087:0]  pkt_wr_out;
  logic          s_axi_awvalid;
  wire           s_axi_awready;
  logic [15:0]   s_axi_awaddr;
  logic          s_axi_wvalid;
  wire           s_axi_wready;
  logic [31:0]   s_axi_wdata;
  logic [3:0]    s_axi_wstrb;
  wire           s_axi_bvalid;
  logic          s_axi_bready;
  wire [1:0]     s_axi_bresp;
  logic          s_axi_arvalid;
  wire           s_axi_arready;
  logic [15:0]   s_axi_araddr;
  wire           s_axi_rvalid;
  logic          s_axi_rready;
  wire [31:0]    s_axi_rdata;
  wire [1:0]     s_axi_rresp;
  logic          scan_en;
  logic [71:0]   scan_in;
  wire [71:0]    scan_out;

  harrier_acl dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .hdr_valid     (hdr_valid),
    .hdr_key       (hdr_key),
    .hdr_ready     (hdr_ready),
    .res_valid     (res_valid),
    .res_hit       (res_hit),
    .res_error     (res_error),
    .res_rule      (res_rule),
    .res_action    (res_action),
    .pkt_wr_in     (pkt_wr_in),
    .pkt_wr_out    (pkt_wr_out),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic        hit;
    logic        error;
    logic [13:0] rule;
    logic [31:0] action;
  } result_t;

  typedef struct {
    result_t result;
    int      chain;
    int      index_outcome;
    int      index_address;
    int      action_outcome;
    int      action_table;
    int      action_address;
  } lookup_t;

  typedef struct {
    lookup_t old_state;
    lookup_t new_state;
    bit      two_states;
    int      change;
    longint  accepted;
    int      extra_ahead;
    int      chain;
    bit      from_file;
    bit      file_known;
    result_t file_result;
  } expect_t;

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  string  test_name = "";
  int     seed = 1;
  bit     test_started = 1'b0;
  longint unsigned prng = 64'h9E37_79B9_7F4A_7C15;

  longint cycle = 0;
  longint watchdog_limit = 2000000;
  string  waiting_for = "nothing";
  int     error_count = 0;
  bit     armed = 1'b0;
  bit     axi_armed = 1'b0;
  bit     xprop_armed = 1'b0;
  bit     finished = 1'b0;

  // Loop bounds around tasks that wait are variables, because Verilator
  // unrolls loops with constant bounds and inlines every task into each copy.
  int slices = 4;
  int data_words = 8;
  int code_bits = 39;
  int key_bytes = 16;
  int index_bits = 11;
  int longest_chain = 3;
  int table_words = 2048;
  int slice_words = 64;

  // sizes read from ID
  int entries = 40;
  int action_tables = 5;
  int meta_srams = 3;

  // shadow tables
  bit [38:0]  index_memory [0:2047];
  bit [38:0]  action_memory [0:7][0:2047];
  bit [255:0] slice_memory [0:3][0:63][0:63];

  // shadow registers
  bit [5:0]  key_offset [0:15];
  bit [6:0]  index_bit [0:10];
  bit [31:0] default_action = '0;
  bit        ctrl_enable = 1'b0;
  bit [31:0] data_register [0:7];
  bit        data_known [0:7];
  bit [31:0] cmd_register = '0;
  bit        cmd_known = 1'b1;
  bit        clk_reset_flag = 1'b0;
  bit        clk_reset_known = 1'b0;
  bit        read_corrected = 1'b0;
  bit        read_uncorrectable = 1'b0;
  int        ecc_corrected [0:7];
  int        ecc_uncorrectable [0:7];
  bit [31:0] ecc_last [0:7];
  bit        ecc_known [0:7];
  bit        status_ready_known = 1'b0;

  // the one change in flight
  int         change_kind = CHANGE_NONE;
  int         change_table = 0;
  int         change_slice = 0;
  int         change_sram = 0;
  int         change_address = 0;
  bit [255:0] change_value = '0;
  int         change_number = 0;
  int         switched_change = -1;
  longint     last_change_cycle = 0;
  int         slots_expected = 0;

  // scoreboard
  expect_t expect_queue [$];
  int      chains_in_flight = 0;
  longint  accepted_count = 0;
  longint  result_count = 0;
  bit      measure_latency = 1'b0;
  int      latency_max = 0;
  bit      count_ready_low = 1'b0;
  int      ready_low_count = 0;
  int      ready_hold_expected = 0;
  int      ready_low_run = 0;
  int      ready_low_run_max = 0;
  bit      hdr_ready_must_be_low = 1'b0;
  bit      hdr_ready_must_be_high = 1'b0;
  bit      key_taken = 1'b0;
  bit      cases_mode = 1'b0;
  result_t file_expect [$];
  int      file_mismatch_notes = 0;

  // key source
  int           source_mode = SOURCE_OFF;
  int           source_load = 100;
  int           source_target = 90;
  int           source_hit = 75;
  bit           source_x_idle = 1'b0;
  logic [511:0] header_queue [$];
  int           active_addresses [$];
  int           bucket_pool [4][$];
  int           unchained_addresses [$];
  int           chained_addresses [4][$];

  // packet bus
  logic [1087:0] bus_history [0:1];
  int            bus_primed = 0;

  // reset tracking
  int rst_edges = 1000;
  int rst_aclk_edges = 1000;
  longint rst_release_cycle = -1;
  longint aresetn_release_cycle = -1;
  int rst_release_aclk_edges = 1000;
  int aresetn_aclk_edges = 1000;
  int aresetn_release_aclk_edges = 1000;
  bit rst_seen_low = 1'b0;

  // AXI requests: each ticket is offered once and then answered or dropped
  logic [15:0] write_address [0:TICKETS-1];
  logic [31:0] write_value [0:TICKETS-1];
  int          write_state [0:TICKETS-1];
  logic [1:0]  write_resp [0:TICKETS-1];
  longint      write_taken_cycle [0:TICKETS-1];
  longint      write_answer_cycle [0:TICKETS-1];
  longint      write_offer_cycle [0:TICKETS-1];
  int          write_posted = 0;
  int          write_queue [$];
  int          write_in_flight [$];
  bit          write_offering = 1'b0;
  int          write_offer = 0;
  bit          offer_aw_done = 1'b0;
  bit          offer_w_done = 1'b0;
  int          write_address_lag = 0;
  int          write_data_lag = 0;
  int          address_lag_left = 0;
  int          data_lag_left = 0;

  logic [15:0] read_address [0:TICKETS-1];
  int          read_state [0:TICKETS-1];
  logic [1:0]  read_resp [0:TICKETS-1];
  logic [31:0] read_data [0:TICKETS-1];
  longint      read_taken_cycle [0:TICKETS-1];
  longint      read_answer_cycle [0:TICKETS-1];
  longint      read_offer_cycle [0:TICKETS-1];
  int          read_posted = 0;
  int          read_queue [$];
  int          read_in_flight [$];
  bit          read_offering = 1'b0;
  int          read_offer = 0;

  // AXI monitor
  bit          aw_fire = 1'b0;
  bit          w_fire = 1'b0;
  bit          b_fire = 1'b0;
  bit          ar_fire = 1'b0;
  bit          r_fire = 1'b0;
  bit          b_held = 1'b0;
  bit          r_held = 1'b0;
  logic [1:0]  b_held_resp = '0;
  logic [1:0]  r_held_resp = '0;
  logic [31:0] r_held_data = '0;
  bit          ready_at_handshake = 1'b0;
  bit          axi_backpressure = 1'b0;
  bit          bready_low = 1'b0;
  bit          rready_low = 1'b0;
  int          write_responses = 0;
  int          read_responses = 0;

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  // xorshift, so that every simulator sees the same stimulus for a seed
  function automatic longint unsigned random64();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 7);
    prng = prng ^ (prng << 17);
    return prng;
  endfunction

  function automatic int random_below(int limit);
    longint unsigned value;
    if (limit <= 1) begin
      return 0;
    end
    value = random64();
    return int'(value % longint'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic bit [31:0] random32();
    longint unsigned value;
    value = random64();
    return value[47:16];
  endfunction

  function automatic bit [127:0] random128();
    return {random64(), random64()};
  endfunction

  function automatic bit [255:0] random256();
    return {random64(), random64(), random64(), random64()};
  endfunction

  function automatic bit [511:0] random512();
    return {random256(), random256()};
  endfunction

  function automatic bit listed(int value, int list [$]);
    foreach (list[k]) begin
      if (list[k] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  function automatic string now();
    return $sformatf("%0.3f ns (cycle %0d)", $realtime, cycle);
  endfunction

  function automatic void finish_fail(string message);
    if (!finished) begin
      finished = 1'b1;
      $display("%s BENCH FAIL: %s", now(), message);
      $error("BENCH FAIL: %s", message);
      $finish;
    end
  endfunction

  function automatic void error(string message);
    if (finished) begin
      return;
    end
    error_count++;
    $display("%s ERROR %s", now(), message);
    if (error_count >= ERROR_LIMIT) begin
      finish_fail($sformatf("%0d errors in test %s", error_count, test_name));
    end
  endfunction

  function automatic void note(string message);
    $display("%s NOTE %s", now(), message);
  endfunction

  function automatic string show_result(result_t result);
    return $sformatf("hit %0d error %0d rule %0d action %08h", result.hit, result.error, result.rule, result.action);
  endfunction

  // ---------------------------------------------------------------------------
  // Shadow access with the change in flight
  // ---------------------------------------------------------------------------

  function automatic bit [38:0] index_word(int address, bit new_state);
    if (new_state && change_kind == CHANGE_INIT) begin
      return '0;
    end
    if (new_state && change_kind == CHANGE_INDEX && change_address == address) begin
      return change_value[38:0];
    end
    return index_memory[address];
  endfunction

  function automatic bit [38:0] action_word(int table_number, int address, bit new_state);
    if (new_state && change_kind == CHANGE_INIT) begin
      return '0;
    end
    if (new_state && change_kind == CHANGE_ACTION && change_table == table_number && change_address == address) begin
      return change_value[38:0];
    end
    return action_memory[table_number][address];
  endfunction

  function automatic bit [255:0] slice_word(int slice, int sram, int address, bit new_state);
    if (new_state && change_kind == CHANGE_INIT) begin
      return '0;
    end
    if (new_state && change_kind == CHANGE_SLICE && change_slice == slice && change_sram == sram && change_address == address) begin
      return change_value;
    end
    return slice_memory[slice][sram][address];
  endfunction

  function automatic int key_offset_value(int byte_number, bit new_state);
    if (new_state && change_kind == CHANGE_KEY_OFFSET && change_address == byte_number) begin
      return int'(change_value[5:0]);
    end
    return int'(key_offset[byte_number]);
  endfunction

  function automatic int index_bit_value(int bit_number, bit new_state);
    if (new_state && change_kind == CHANGE_INDEX_BIT && change_address == bit_number) begin
      return int'(change_value[6:0]);
    end
    return int'(index_bit[bit_number]);
  endfunction

  function automatic bit [31:0] default_value(bit new_state);
    if (new_state && change_kind == CHANGE_DEFAULT) begin
      return change_value[31:0];
    end
    return default_action;
  endfunction

  // ---------------------------------------------------------------------------
  // Reference lookup
  // ---------------------------------------------------------------------------

  function automatic bit [127:0] build_key(bit [511:0] header, bit new_state);
    bit [127:0] key;
    for (int i = 0; i < 16; i++) begin
      key[8*i +: 8] = header[8*key_offset_value(i, new_state) +: 8];
    end
    return key;
  endfunction

  function automatic int index_address(bit [127:0] key, bit new_state);
    bit [10:0] address;
    for (int j = 0; j < 11; j++) begin
      address[j] = key[index_bit_value(j, new_state)];
    end
    return int'(address);
  endfunction

  function automatic lookup_t lookup(bit [511:0] header, bit new_state);
    lookup_t found;
    bit [127:0] key;
    decoded_t index_decoded;
    decoded_t action_decoded;
    bit [255:0] entry;
    bit [15:0] field;
    bit best_valid;
    int best_priority;
    int best_rule;
    int bucket;
    int chain;
    int rule;

    key = build_key(header, new_state);
    found.index_address = index_address(key, new_state);
    found.action_outcome = ECC_NONE;
    found.action_table = 0;
    found.action_address = 0;
    found.chain = 0;
    index_decoded = ecc_decode(index_word(found.index_address, new_state));
    found.index_outcome = int'(index_decoded.outcome);

    if (index_decoded.outcome == ECC_UNCORRECTABLE) begin
      found.result = '{hit: 1'b0, error: 1'b1, rule: '0, action: default_value(new_state)};
      return found;
    end

    best_valid = 1'b0;
    best_priority = 0;
    best_rule = 0;
    for (int slice = 0; slice < 4; slice++) begin
      chain = int'(index_decoded.data[8*slice+6 +: 2]);
      if (chain > found.chain) begin
        found.chain = chain;
      end
      for (int step = 0; step <= chain; step++) begin
        bucket = (int'(index_decoded.data[8*slice +: 6]) + step) % 64;
        for (int e = 0; e < entries; e++) begin
          entry = slice_word(slice, e, bucket, new_state);
          if (((key ^ entry[127:0]) & entry[255:128]) != '0) begin
            continue;
          end
          field = slice_word(slice, META_SRAM + e / 16, bucket, new_state)[16*(e % 16) +: 16];
          if (!field[12]) begin
            continue;
          end
          rule = slice * 64 * entries + bucket * entries + e;
          if (!best_valid || int'(field[11:0]) > best_priority || (int'(field[11:0]) == best_priority && rule < best_rule)) begin
            best_valid = 1'b1;
            best_priority = int'(field[11:0]);
            best_rule = rule;
          end
        end
      end
    end

    if (!best_valid) begin
      found.result = '{hit: 1'b0, error: 1'b0, rule: '0, action: default_value(new_state)};
      return found;
    end

    found.action_table = best_rule / 2048;
    found.action_address = best_rule % 2048;
    action_decoded = ecc_decode(action_word(found.action_table, found.action_address, new_state));
    found.action_outcome = int'(action_decoded.outcome);
    if (action_decoded.outcome == ECC_UNCORRECTABLE) begin
      found.result = '{hit: 1'b1, error: 1'b1, rule: best_rule[13:0], action: default_value(new_state)};
    end else begin
      found.result = '{hit: 1'b1, error: 1'b0, rule: best_rule[13:0], action: action_decoded.data};
    end
    return found;
  endfunction

  // ---------------------------------------------------------------------------
  // Error counters
  // ---------------------------------------------------------------------------

  function automatic void count_word(int table_number, int outcome, int address);
    if (outcome == ECC_CORRECTED) begin
      if (ecc_corrected[table_number] < COUNTER_MAX) begin
        ecc_corrected[table_number]++;
      end
    end else if (outcome == ECC_UNCORRECTABLE) begin
      if (ecc_uncorrectable[table_number] < COUNTER_MAX) begin
        ecc_uncorrectable[table_number]++;
      end
    end else begin
      return;
    end
    ecc_last[table_number] = {1'b1, 20'b0, address[10:0]};
  endfunction

  function automatic void count_lookup(lookup_t found);
    count_word(0, found.index_outcome, found.index_address);
    count_word(1 + found.action_table, found.action_outcome, found.action_address);
  endfunction

  function automatic bit same_counting(lookup_t first, lookup_t second);
    return first.index_outcome == second.index_outcome && first.index_address == second.index_address &&
           first.action_outcome == second.action_outcome && first.action_table == second.action_table &&
           first.action_address == second.action_address;
  endfunction

  function automatic void forget_counting(lookup_t first, lookup_t second);
    if (first.index_outcome != ECC_NONE || second.index_outcome != ECC_NONE) begin
      ecc_known[0] = 1'b0;
    end
    if (first.action_outcome != ECC_NONE) begin
      ecc_known[1 + first.action_table] = 1'b0;
    end
    if (second.action_outcome != ECC_NONE) begin
      ecc_known[1 + second.action_table] = 1'b0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  function automatic void accept_key(bit [511:0] header);
    expect_t entry;
    entry.old_state = lookup(header, 1'b0);
    entry.two_states = (change_kind != CHANGE_NONE);
    entry.new_state = entry.two_states ? lookup(header, 1'b1) : entry.old_state;
    entry.change = change_number;
    entry.accepted = cycle;
    entry.extra_ahead = chains_in_flight;
    entry.chain = (entry.new_state.chain > entry.old_state.chain) ? entry.new_state.chain : entry.old_state.chain;
    entry.from_file = cases_mode;
    entry.file_known = 1'b0;
    entry.file_result = '0;
    if (cases_mode) begin
      if (file_expect.size() > 0) begin
        entry.file_result = file_expect.pop_front();
        entry.file_known = 1'b1;
      end else begin
        error("scenario key has no RESULT record");
      end
    end
    chains_in_flight += entry.chain;
    if (count_ready_low) begin
      ready_hold_expected += entry.chain;
    end
    expect_queue.push_back(entry);
    accepted_count++;
  endfunction

  function automatic void check_result();
    result_t seen;
    expect_t entry;
    bit match_before;
    bit match_after;
    int latency;

    if (res_valid === 1'b0) begin
      if ({res_hit, res_error, res_rule, res_action} !== '0) begin
        error($sformatf("result outputs not 0 while res_valid is 0: hit %b error %b rule %h action %h", res_hit, res_error, res_rule, res_action));
      end
      return;
    end
    if (res_valid !== 1'b1) begin
      error("res_valid is unknown");
      return;
    end

    seen = {res_hit, res_error, res_rule, res_action};
    if (expect_queue.size() == 0) begin
      error($sformatf("result without an accepted key: %s", show_result(seen)));
      return;
    end
    entry = expect_queue.pop_front();
    chains_in_flight -= entry.chain;
    result_count++;
    latency = int'(cycle - entry.accepted);

    // value
    match_before = (seen === entry.old_state.result);
    match_after = entry.two_states && (seen === entry.new_state.result);
    if (entry.from_file) begin
      if (!entry.file_known || seen !== entry.file_result) begin
        error($sformatf("scenario key %0d accepted at cycle %0d: expected %s, seen %s", result_count - 1, entry.accepted, show_result(entry.file_result), show_result(seen)));
      end else if (!match_before && !match_after && file_mismatch_notes < 20) begin
        file_mismatch_notes++;
        note($sformatf("scenario result %s differs from the bench model's %s", show_result(seen), show_result(entry.old_state.result)));
      end
    end else if (!match_before && !match_after) begin
      if (entry.two_states) begin
        error($sformatf("key accepted at cycle %0d: expected %s (old) or %s (new), seen %s", entry.accepted, show_result(entry.old_state.result), show_result(entry.new_state.result), show_result(seen)));
      end else begin
        error($sformatf("key accepted at cycle %0d: expected %s, seen %s", entry.accepted, show_result(entry.old_state.result), show_result(seen)));
      end
    end else if (entry.two_states && entry.old_state.result !== entry.new_state.result) begin
      if (match_after) begin
        switched_change = entry.change;
      end else if (switched_change == entry.change) begin
        error($sformatf("key accepted at cycle %0d saw the old state after an earlier key saw the new one", entry.accepted));
      end
    end

    // error counters
    if (match_before && match_after && !same_counting(entry.old_state, entry.new_state)) begin
      forget_counting(entry.old_state, entry.new_state);
    end else if (match_after) begin
      count_lookup(entry.new_state);
    end else begin
      count_lookup(entry.old_state);
    end

    // latency
    if (entry.extra_ahead == 0 && entry.chain == 0) begin
      if (latency != LATENCY) begin
        error($sformatf("unchained key accepted at cycle %0d: result after %0d cycles, not %0d", entry.accepted, latency, LATENCY));
      end
      if (measure_latency && latency > latency_max) begin
        latency_max = latency;
      end
    end else if (latency > LATENCY_LIMIT + entry.extra_ahead + entry.chain) begin
      error($sformatf("key accepted at cycle %0d: result after %0d cycles, limit %0d with %0d chain slots ahead and %0d own", entry.accepted, latency, LATENCY_LIMIT + entry.extra_ahead + entry.chain, entry.extra_ahead, entry.chain));
    end
  endfunction

  function automatic void drop_results();
    expect_queue.delete();
    chains_in_flight = 0;
  endfunction


  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  function automatic void track_resets_clk();
    if (rst_edges < 1000) begin
      rst_edges++;
    end
    if (rst_n === 1'b0 && rst_edges == 4) begin
      hdr_ready_must_be_low = 1'b1;
    end
    if (rst_edges == 6) begin
      drop_results();
    end
  endfunction

  function automatic void track_resets_aclk();
    if (rst_aclk_edges < 1000) begin
      rst_aclk_edges++;
    end
    if (rst_release_aclk_edges < 1000) begin
      rst_release_aclk_edges++;
    end
    if (aresetn_aclk_edges < 1000) begin
      aresetn_aclk_edges++;
    end
    if (aresetn_release_aclk_edges < 1000) begin
      aresetn_release_aclk_edges++;
    end
  endfunction

  function automatic bit axi_readies_must_be_low();
    bit clk_reset_window;
    bit axi_reset_window;
    clk_reset_window = rst_aclk_edges >= 4 && (rst_n === 1'b0 || rst_release_aclk_edges <= 2) && rst_seen_low;
    axi_reset_window = aresetn_aclk_edges >= 4 && (aresetn === 1'b0 || aresetn_release_aclk_edges <= 2);
    return clk_reset_window || axi_reset_window;
  endfunction

  // The front end is cleared at the fourth aclk edge after aresetn falls, so
  // what was sampled at that edge still counts, and every request still
  // unanswered after it has lost its response.
  function automatic void clear_front_end();
    while (write_in_flight.size() > 0) begin
      write_state[write_in_flight.pop_front() % TICKETS] = REQUEST_DROPPED;
    end
    while (read_in_flight.size() > 0) begin
      read_state[read_in_flight.pop_front() % TICKETS] = REQUEST_DROPPED;
    end
    b_held = 1'b0;
    r_held = 1'b0;
  endfunction

  function automatic void monitor_axi();
    int ticket;

    aw_fire = (s_axi_awvalid === 1'b1) && (s_axi_awready === 1'b1);
    w_fire = (s_axi_wvalid === 1'b1) && (s_axi_wready === 1'b1);
    ar_fire = (s_axi_arvalid === 1'b1) && (s_axi_arready === 1'b1);
    b_fire = axi_armed && (s_axi_bvalid === 1'b1) && (s_axi_bready === 1'b1);
    r_fire = axi_armed && (s_axi_rvalid === 1'b1) && (s_axi_rready === 1'b1);

    // requests taken
    if (aw_fire) begin
      offer_aw_done = 1'b1;
    end
    if (w_fire) begin
      offer_w_done = 1'b1;
    end
    if (write_offering && offer_aw_done && offer_w_done) begin
      if (axi_armed && write_in_flight.size() > 0) begin
        error("a second write was taken before the first was answered");
      end
      write_taken_cycle[write_offer % TICKETS] = cycle;
      write_in_flight.push_back(write_offer);
      write_offering = 1'b0;
    end
    if (ar_fire && read_offering) begin
      if (axi_armed && read_in_flight.size() > 0) begin
        error("a second read was taken before the first was answered");
      end
      read_taken_cycle[read_offer % TICKETS] = cycle;
      ready_at_handshake = hdr_ready === 1'b1;
      read_in_flight.push_back(read_offer);
      read_offering = 1'b0;
    end

    if (axi_armed) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
        error("an AXI ready or valid output is unknown");
      end
      if (s_axi_bvalid === 1'b1 && write_in_flight.size() == 0) begin
        error("write response without a request");
      end
      if (s_axi_rvalid === 1'b1 && read_in_flight.size() == 0) begin
        error("read response without a request");
      end
      if (s_axi_bvalid === 1'b1 && s_axi_rvalid === 1'b1) begin
        error("write and read responses valid together");
      end
      if (r_fire && write_in_flight.size() > 0) begin
        error("read answered while a write taken before or with it is unanswered");
      end
      // AXI lets a slave withdraw a response only in reset
      if (b_held && (s_axi_bvalid === 1'b1 ? s_axi_bresp !== b_held_resp : aresetn === 1'b1)) begin
        error("write response changed before it was taken");
      end
      if (r_held && (s_axi_rvalid === 1'b1 ? s_axi_rresp !== r_held_resp || s_axi_rdata !== r_held_data : aresetn === 1'b1)) begin
        error("read response changed before it was taken");
      end
      if (axi_readies_must_be_low() && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)) begin
        error("an AXI ready is not 0 while its reset is in force");
      end
    end

    // responses, in request order
    if (b_fire) begin
      write_responses++;
      if (s_axi_bresp !== RESP_OKAY && s_axi_bresp !== RESP_SLVERR) begin
        error($sformatf("write response %b is neither OKAY nor SLVERR", s_axi_bresp));
      end
      if (write_in_flight.size() > 0) begin
        ticket = write_in_flight.pop_front() % TICKETS;
        write_resp[ticket] = s_axi_bresp;
        write_answer_cycle[ticket] = cycle;
        write_state[ticket] = REQUEST_ANSWERED;
      end
    end
    if (r_fire) begin
      read_responses++;
      if (s_axi_rresp !== RESP_OKAY && s_axi_rresp !== RESP_SLVERR) begin
        error($sformatf("read response %b is neither OKAY nor SLVERR", s_axi_rresp));
      end
      if (read_in_flight.size() > 0) begin
        ticket = read_in_flight.pop_front() % TICKETS;
        read_resp[ticket] = s_axi_rresp;
        read_data[ticket] = s_axi_rdata;
        read_answer_cycle[ticket] = cycle;
        read_state[ticket] = REQUEST_ANSWERED;
      end
    end

    b_held = axi_armed && (s_axi_bvalid === 1'b1) && (s_axi_bready !== 1'b1) && (aresetn === 1'b1);
    b_held_resp = s_axi_bresp;
    r_held = axi_armed && (s_axi_rvalid === 1'b1) && (s_axi_rready !== 1'b1) && (aresetn === 1'b1);
    r_held_resp = s_axi_rresp;
    r_held_data = s_axi_rdata;

    if (aresetn_aclk_edges == 4) begin
      clear_front_end();
    end
  endfunction

  function automatic void monitor_lookup();
    check_result();

    key_taken = (hdr_valid === 1'b1) && (hdr_ready === 1'b1);
    if (key_taken) begin
      accept_key(hdr_key);
    end

    if (hdr_ready !== 1'b0 && hdr_ready !== 1'b1) begin
      error("hdr_ready is unknown");
    end
    if (hdr_ready_must_be_low && hdr_ready !== 1'b0) begin
      error("hdr_ready is 1 while the clk domain is in reset or CTRL.ENABLE is 0");
    end
    if (hdr_ready_must_be_high && hdr_ready !== 1'b1) begin
      error("hdr_ready fell without a cause");
    end
    if (hdr_ready === 1'b0) begin
      ready_low_run++;
      if (count_ready_low) begin
        ready_low_count++;
      end
    end else begin
      if (ready_low_run > ready_low_run_max) begin
        ready_low_run_max = ready_low_run;
      end
      ready_low_run = 0;
    end

    // the bus passes two register stages
    if (bus_primed >= 2 && pkt_wr_out !== bus_history[1]) begin
      error("pkt_wr_out is not pkt_wr_in of two cycles before");
    end
    bus_history[1] = bus_history[0];
    bus_history[0] = pkt_wr_in;
    if (bus_primed < 2) begin
      bus_primed++;
    end

    if (xprop_armed && $isunknown({hdr_ready, res_valid, res_hit, res_error, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
      error($sformatf("control output unknown: hdr_ready %b res_valid %b res_hit %b res_error %b awready %b wready %b bvalid %b arready %b rvalid %b",
                      hdr_ready, res_valid, res_hit, res_error, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
    end
  endfunction

  // The functional constraints treat the scan paths as false, which holds
  // only while scan_en is 0, so every run checks it at every edge.
  always @(posedge clk) begin
    if (scan_en !== 1'b0) begin
      error($sformatf("scan_en is %b in a functional run", scan_en));
    end
  end

  // AXI wants BVALID and RVALID low while aresetn is. The front end clears them
  // at the first aclk edge that sees the pin low, so they are sampled half a clk
  // cycle after every aclk edge from that one until the pin rises.
  always @(negedge clk) begin
    if (axi_armed && aclk === 1'b1 && aresetn === 1'b0 && aresetn_aclk_edges >= 1 &&
        (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
      error($sformatf("s_axi_bvalid %b and s_axi_rvalid %b after aclk edge %0d of aresetn", s_axi_bvalid, s_axi_rvalid, aresetn_aclk_edges));
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (aclk === 1'b1) begin
      track_resets_aclk();
      monitor_axi();
    end
    track_resets_clk();
    if (armed) begin
      monitor_lookup();
    end else begin
      key_taken = 1'b0;
    end
    if (cycle > watchdog_limit) begin
      finish_fail($sformatf("watchdog after %0d cycles, waiting for %s", cycle, waiting_for));
    end
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // aclk toggles before clk rises, so the monitor sees both edges in one step
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    period_ns = 0.714;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      aclk = ~aclk;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Header source
  // ---------------------------------------------------------------------------

  function automatic bit [511:0] header_for_key(bit [127:0] key);
    bit [511:0] header;
    header = random512();
    for (int i = 0; i < 16; i++) begin
      header[8*int'(key_offset[i]) +: 8] = key[8*i +: 8];
    end
    return header;
  endfunction

  // A header aimed at an index word and, if asked, at a valid entry of a bucket it reads
  function automatic bit [511:0] header_for_address(int address, bit aim_at_rule);
    bit [127:0] key;
    decoded_t decoded;
    bit [255:0] entry;
    bit [15:0] field;
    int slice;
    int bucket;
    int candidates [$];

    key = random128();
    for (int j = 0; j < 11; j++) begin
      key[index_bit[j]] = address[j];
    end
    if (aim_at_rule) begin
      decoded = ecc_decode(index_memory[address]);
      slice = random_below(4);
      bucket = (int'(decoded.data[8*slice +: 6]) + random_below(int'(decoded.data[8*slice+6 +: 2]) + 1)) % 64;
      for (int e = 0; e < entries; e++) begin
        field = slice_memory[slice][META_SRAM + e / 16][bucket][16*(e % 16) +: 16];
        if (field[12]) begin
          candidates.push_back(e);
        end
      end
      if (candidates.size() > 0) begin
        entry = slice_memory[slice][candidates[random_below(candidates.size())]][bucket];
        key = (key & ~entry[255:128]) | (entry[127:0] & entry[255:128]);
      end

      // The rule's care bits can cover index bits and move the key to another
      // index word, so the address is put back. The rule then may not hit.
      for (int j = 0; j < 11; j++) begin
        key[index_bit[j]] = address[j];
      end
    end
    return header_for_key(key);
  endfunction

  function automatic bit [511:0] random_header();
    if (active_addresses.size() > 0 && chance(source_target)) begin
      return header_for_address(active_addresses[random_below(active_addresses.size())], chance(source_hit));
    end
    return random512();
  endfunction

  function automatic void drive_keys();
    if (key_taken && source_mode == SOURCE_QUEUE && header_queue.size() > 0) begin
      void'(header_queue.pop_front());
    end
    key_taken = 1'b0;
    case (source_mode)
      SOURCE_RANDOM: begin
        hdr_valid = chance(source_load);
        if (hdr_valid) begin
          hdr_key = random_header();
        end else if (source_x_idle) begin
          hdr_key = 'x;
        end
      end
      SOURCE_QUEUE: begin
        if (header_queue.size() > 0) begin
          hdr_valid = 1'b1;
          hdr_key = header_queue[0];
        end else begin
          hdr_valid = 1'b0;
        end
      end
      default: begin
        hdr_valid = 1'b0;
        if (source_x_idle) begin
          hdr_key = 'x;
        end
      end
    endcase
    for (int w = 0; w < 17; w++) begin
      pkt_wr_in[64*w +: 64] = random64();
    end
    scan_in = 72'({random64(), random64()});
  endfunction

  // ---------------------------------------------------------------------------
  // AXI master
  // ---------------------------------------------------------------------------

  // one write offer at a time, dropped if aresetn comes before it is taken
  function automatic void drive_write_channel();
    if (write_offering) begin
      if (offer_aw_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (offer_w_done) begin
        s_axi_wvalid = 1'b0;
      end
      if (address_lag_left > 0) begin
        address_lag_left--;
        s_axi_awvalid = address_lag_left == 0;
      end
      if (data_lag_left > 0) begin
        data_lag_left--;
        s_axi_wvalid = data_lag_left == 0;
      end
      if (aresetn !== 1'b1) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        write_offering = 1'b0;
        write_state[write_offer % TICKETS] = REQUEST_DROPPED;
      end
      return;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (source_x_idle) begin
      s_axi_awaddr = 'x;
      s_axi_wdata = 'x;
      s_axi_wstrb = 'x;
    end
    if (write_queue.size() > 0 && aresetn === 1'b1 && cycle != aresetn_release_cycle) begin
      write_offer = write_queue.pop_front();
      write_offer_cycle[write_offer % TICKETS] = cycle;
      s_axi_awaddr = write_address[write_offer % TICKETS];
      s_axi_wdata = write_value[write_offer % TICKETS];
      s_axi_wstrb = 4'(random_below(16));
      address_lag_left = write_address_lag;
      data_lag_left = write_data_lag;
      s_axi_awvalid = write_address_lag == 0;
      s_axi_wvalid = write_data_lag == 0;
      offer_aw_done = 1'b0;
      offer_w_done = 1'b0;
      write_offering = 1'b1;
    end
  endfunction

  function automatic void drive_read_channel();
    if (read_offering) begin
      if (aresetn !== 1'b1) begin
        s_axi_arvalid = 1'b0;
        read_offering = 1'b0;
        read_state[read_offer % TICKETS] = REQUEST_DROPPED;
      end
      return;
    end
    s_axi_arvalid = 1'b0;
    if (source_x_idle) begin
      s_axi_araddr = 'x;
    end
    if (read_queue.size() > 0 && aresetn === 1'b1 && cycle != aresetn_release_cycle) begin
      read_offer = read_queue.pop_front();
      read_offer_cycle[read_offer % TICKETS] = cycle;
      s_axi_araddr = read_address[read_offer % TICKETS];
      s_axi_arvalid = 1'b1;
      read_offering = 1'b1;
    end
  endfunction

  // Inputs change at clk falling edges, and the AXI inputs only at those in
  // the high phase of aclk, half a clk cycle after the aclk rising edge.
  always @(negedge clk) begin
    drive_keys();
    if (aclk === 1'b1) begin
      drive_write_channel();
      drive_read_channel();
      s_axi_bready = !(axi_backpressure && chance(40)) && !bready_low;
      s_axi_rready = !(axi_backpressure && chance(40)) && !rready_low;
    end
  end

  function automatic int write_post(logic [15:0] address, logic [31:0] value);
    int ticket;
    ticket = write_posted;
    write_posted++;
    write_address[ticket % TICKETS] = address;
    write_value[ticket % TICKETS] = value;
    write_state[ticket % TICKETS] = REQUEST_PENDING;
    write_resp[ticket % TICKETS] = 2'bxx;
    write_taken_cycle[ticket % TICKETS] = -1;
    write_answer_cycle[ticket % TICKETS] = -1;
    write_offer_cycle[ticket % TICKETS] = -1;
    write_queue.push_back(ticket);
    return ticket;
  endfunction

  function automatic int read_post(logic [15:0] address);
    int ticket;
    ticket = read_posted;
    read_posted++;
    read_address[ticket % TICKETS] = address;
    read_state[ticket % TICKETS] = REQUEST_PENDING;
    read_resp[ticket % TICKETS] = 2'bxx;
    read_data[ticket % TICKETS] = 'x;
    read_taken_cycle[ticket % TICKETS] = -1;
    read_answer_cycle[ticket % TICKETS] = -1;
    read_offer_cycle[ticket % TICKETS] = -1;
    read_queue.push_back(ticket);
    return ticket;
  endfunction

  task automatic write_wait(input int ticket);
    waiting_for = $sformatf("the response to the write of %08h to %04h", write_value[ticket % TICKETS], write_address[ticket % TICKETS]);
    while (write_state[ticket % TICKETS] == REQUEST_PENDING) begin
      @(negedge clk);
    end
  endtask

  task automatic read_wait(input int ticket);
    waiting_for = $sformatf("the response to the read of %04h", read_address[ticket % TICKETS]);
    while (read_state[ticket % TICKETS] == REQUEST_PENDING) begin
      @(negedge clk);
    end
  endtask

  function automatic bit write_dropped(int ticket);
    return write_state[ticket % TICKETS] == REQUEST_DROPPED;
  endfunction

  function automatic bit read_dropped(int ticket);
    return read_state[ticket % TICKETS] == REQUEST_DROPPED;
  endfunction

  task automatic wait_taken(input int ticket);
    waiting_for = $sformatf("the write of %08h to %04h to be taken", write_value[ticket % TICKETS], write_address[ticket % TICKETS]);
    while (write_taken_cycle[ticket % TICKETS] < 0 && write_state[ticket % TICKETS] == REQUEST_PENDING) begin
      @(negedge clk);
    end
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // to the next AXI drive point
  task automatic aclk_step();
    @(negedge clk);
    while (aclk !== 1'b1) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_keys_offered();
    longint start;
    start = cycle;
    waiting_for = "queued headers to be accepted";
    while (header_queue.size() > 0) begin
      @(negedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        finish_fail("queued headers were not accepted");
      end
    end
  endtask

  task automatic wait_results();
    longint start;
    start = cycle;
    waiting_for = "results";
    while (expect_queue.size() > 0) begin
      @(negedge clk);
      if (cycle - start > 4000) begin
        finish_fail($sformatf("%0d results did not come", expect_queue.size()));
      end
    end
  endtask

  task automatic stop_keys();
    source_mode = SOURCE_OFF;
    idle_cycles(2);
    wait_results();
  endtask

  // ---------------------------------------------------------------------------
  // Register model
  // ---------------------------------------------------------------------------

  function automatic bit ecc_register(logic [15:0] address, output int table_number, output int kind);
    int offset;
    table_number = 0;
    kind = 0;
    if (address < REG_ECC) begin
      return 1'b0;
    end
    offset = int'(address - REG_ECC);
    table_number = offset / 16;
    kind = (offset % 16) / 4;
    return table_number <= action_tables && kind < 3;
  endfunction

  function automatic bit register_exists(logic [15:0] address);
    int table_number;
    int kind;
    address = address & 16'hFFFC;
    if (address <= REG_DEFAULT_ACTION) begin
      return 1'b1;
    end
    if (address >= REG_KEY_OFFSET && address < REG_KEY_OFFSET + 64) begin
      return 1'b1;
    end
    if (address >= REG_INDEX_BIT && address < REG_INDEX_BIT + 44) begin
      return 1'b1;
    end
    if (address >= REG_DATA && address < REG_DATA + 32) begin
      return 1'b1;
    end
    return ecc_register(address, table_number, kind);
  endfunction

  function automatic bit command_valid(logic [31:0] value);
    int op;
    int table_number;
    int sram;
    int address;
    op = int'(value[1:0]);
    table_number = int'(value[5:4]);
    sram = int'(value[13:8]);
    address = int'(value[26:16]);
    if (op == 3) begin
      return 1'b0;
    end
    if (op == OP_INIT) begin
      return 1'b1;
    end
    case (table_number)
      TABLE_INDEX: return 1'b1;
      TABLE_ACTION: return sram < action_tables;
      TABLE_SLICE: return (sram < entries || (sram >= META_SRAM && sram < META_SRAM + meta_srams)) && address < 64;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit bench_idle();
    return change_kind == CHANGE_NONE && cycle - last_change_cycle > 64;
  endfunction

  // expected read value, and the bits of it that are known
  function automatic void expected_read(logic [15:0] address, output logic [31:0] value, output logic [31:0] mask, output logic [1:0] resp);
    int table_number;
    int kind;
    address = address & 16'hFFFC;
    value = '0;
    mask = '1;
    resp = RESP_OKAY;
    if (!register_exists(address)) begin
      resp = RESP_SLVERR;
      return;
    end
    if (address == REG_ID) begin
      value = {16'h4841, 8'(action_tables), 8'(entries)};
    end else if (address == REG_CTRL) begin
      value = {31'b0, ctrl_enable};
    end else if (address == REG_STATUS) begin
      value = {23'b0, ctrl_enable, 2'b0, read_uncorrectable, read_corrected, 1'b0, clk_reset_flag, 2'b0};
      if (!bench_idle()) begin
        mask[1:0] = 2'b00;
      end
      if (!clk_reset_known) begin
        mask[2] = 1'b0;
      end
      if (!status_ready_known) begin
        mask[8] = 1'b0;
      end
    end else if (address == REG_CMD) begin
      value = cmd_register;
      if (!cmd_known) begin
        mask = '0;
      end
    end else if (address == REG_DEFAULT_ACTION) begin
      value = default_action;
    end else if (address >= REG_KEY_OFFSET && address < REG_KEY_OFFSET + 64) begin
      value = {26'b0, key_offset[(address - REG_KEY_OFFSET) / 4]};
    end else if (address >= REG_INDEX_BIT && address < REG_INDEX_BIT + 44) begin
      value = {25'b0, index_bit[(address - REG_INDEX_BIT) / 4]};
    end else if (address >= REG_DATA && address < REG_DATA + 32) begin
      value = data_register[(address - REG_DATA) / 4];
      if (!data_known[(address - REG_DATA) / 4]) begin
        mask = '0;
      end
    end else if (ecc_register(address, table_number, kind)) begin
      case (kind)
        0: value = ecc_corrected[table_number];
        1: value = ecc_uncorrectable[table_number];
        default: value = ecc_last[table_number];
      endcase
      if (!ecc_known[table_number]) begin
        mask = '0;
      end
    end
  endfunction

  function automatic void open_change(int kind, int table_number, int slice, int sram, int address, bit [255:0] value);
    if (change_kind != CHANGE_NONE) begin
      error("bench opened a second change while one is in flight");
    end
    change_kind = kind;
    change_table = table_number;
    change_slice = slice;
    change_sram = sram;
    change_address = address;
    change_value = value;
    change_number++;
  endfunction

  function automatic void clear_tables();
    for (int a = 0; a < table_words; a++) begin
      index_memory[a] = '0;
      for (int t = 0; t < 8; t++) begin
        action_memory[t][a] = '0;
      end
    end
    for (int s = 0; s < 4; s++) begin
      for (int m = 0; m < slice_words; m++) begin
        for (int a = 0; a < slice_words; a++) begin
          slice_memory[s][m][a] = '0;
        end
      end
    end
  endfunction

  function automatic void commit_change();
    case (change_kind)
      CHANGE_INDEX: index_memory[change_address] = change_value[38:0];
      CHANGE_ACTION: action_memory[change_table][change_address] = change_value[38:0];
      CHANGE_SLICE: slice_memory[change_slice][change_sram][change_address] = change_value;
      CHANGE_KEY_OFFSET: key_offset[change_address] = change_value[5:0];
      CHANGE_INDEX_BIT: index_bit[change_address] = change_value[6:0];
      CHANGE_DEFAULT: default_action = change_value[31:0];
      CHANGE_INIT: begin
        clear_tables();
      end
      default: ;
    endcase
    change_kind = CHANGE_NONE;
    last_change_cycle = cycle;
  endfunction

  function automatic bit [38:0] staged_word(bit raw);
    if (!data_known[0] || (raw && !data_known[1])) begin
      error("bench issued a write command with unknown DATA");
    end
    if (raw) begin
      return {data_register[1][6:0], data_register[0]};
    end
    return ecc_encode(data_register[0]);
  endfunction

  function automatic logic [1:0] begin_command(logic [31:0] value);
    int op;
    int table_number;
    int slice;
    int sram;
    int address;
    bit [255:0] word;
    op = int'(value[1:0]);
    table_number = int'(value[5:4]);
    slice = int'(value[7:6]);
    sram = int'(value[13:8]);
    address = int'(value[26:16]);
    if (!command_valid(value)) begin
      return RESP_SLVERR;
    end
    if (op == OP_INIT) begin
      open_change(CHANGE_INIT, 0, 0, 0, 0, '0);
    end else if (op == OP_WRITE) begin
      slots_expected++;
      case (table_number)
        TABLE_INDEX: open_change(CHANGE_INDEX, 0, 0, 0, address, 256'(staged_word(value[2])));
        TABLE_ACTION: open_change(CHANGE_ACTION, sram, 0, 0, address, 256'(staged_word(value[2])));
        default: begin
          for (int w = 0; w < 8; w++) begin
            if (!data_known[w]) begin
              error("bench issued a slice write with unknown DATA");
            end
            word[32*w +: 32] = data_register[w];
          end
          open_change(CHANGE_SLICE, 0, slice, sram, address, word);
        end
      endcase
    end else begin
      slots_expected += (table_number == TABLE_SLICE) ? 4 : 1;
    end
    return RESP_OKAY;
  endfunction

  function automatic void end_command(logic [31:0] value, bit valid);
    int op;
    int table_number;
    int slice;
    int sram;
    int address;
    bit [38:0] stored;
    decoded_t decoded;
    bit [255:0] word;
    if (!valid) begin
      cmd_known = 1'b0;
      return;
    end
    cmd_register = value & CMD_MASK;
    cmd_known = 1'b1;
    op = int'(value[1:0]);
    table_number = int'(value[5:4]);
    slice = int'(value[7:6]);
    sram = int'(value[13:8]);
    address = int'(value[26:16]);
    if (op == OP_INIT || op == OP_WRITE) begin
      commit_change();
      if (op == OP_INIT) begin
        foreach (data_known[w]) begin
          data_known[w] = 1'b0;
        end
      end
      return;
    end
    last_change_cycle = cycle;
    if (table_number == TABLE_SLICE) begin
      word = slice_memory[slice][sram][address];
      for (int w = 0; w < 8; w++) begin
        data_register[w] = word[32*w +: 32];
        data_known[w] = 1'b1;
      end
      return;
    end
    stored = (table_number == TABLE_INDEX) ? index_memory[address] : action_memory[sram][address];
    decoded = ecc_decode(stored);
    data_register[0] = decoded.data;
    data_known[0] = decoded.outcome != ECC_UNCORRECTABLE;
    data_register[1] = {25'b0, stored[38:32]};
    data_known[1] = 1'b1;
    for (int w = 2; w < 8; w++) begin
      data_known[w] = 1'b0;
    end
    read_corrected = decoded.outcome == ECC_CORRECTED;
    read_uncorrectable = decoded.outcome == ECC_UNCORRECTABLE;
    count_word((table_number == TABLE_INDEX) ? 0 : 1 + sram, int'(decoded.outcome), address);
  endfunction

  // Shadow side of a register write, before it is issued. Returns the expected response.
  function automatic logic [1:0] begin_write(logic [15:0] address, logic [31:0] value);
    address = address & 16'hFFFC;
    if (!register_exists(address) || address == REG_ID) begin
      return RESP_SLVERR;
    end
    if (address == REG_CMD) begin
      return begin_command(value);
    end
    if (address == REG_DEFAULT_ACTION) begin
      open_change(CHANGE_DEFAULT, 0, 0, 0, 0, 256'(value));
      slots_expected++;
    end else if (address >= REG_KEY_OFFSET && address < REG_KEY_OFFSET + 64) begin
      open_change(CHANGE_KEY_OFFSET, 0, 0, 0, (address - REG_KEY_OFFSET) / 4, 256'(value[5:0]));
      slots_expected++;
    end else if (address >= REG_INDEX_BIT && address < REG_INDEX_BIT + 44) begin
      open_change(CHANGE_INDEX_BIT, 0, 0, 0, (address - REG_INDEX_BIT) / 4, 256'(value[6:0]));
      slots_expected++;
    end else if (address == REG_CTRL && value[0]) begin
      hdr_ready_must_be_low = 1'b0;
    end
    return RESP_OKAY;
  endfunction

  // Shadow side of a register write, once it is answered
  function automatic void end_write(logic [15:0] address, logic [31:0] value, logic [1:0] expected);
    int table_number;
    int kind;
    address = address & 16'hFFFC;
    if (address == REG_CMD) begin
      end_command(value, expected == RESP_OKAY);
      return;
    end
    if (expected != RESP_OKAY) begin
      return;
    end
    if (address == REG_CTRL) begin
      ctrl_enable = value[0];
      if (!value[0]) begin
        hdr_ready_must_be_low = 1'b1;
      end
    end else if (address == REG_STATUS) begin
      if (value[2]) begin
        clk_reset_flag = 1'b0;
        clk_reset_known = 1'b1;
      end
    end else if (address == REG_DEFAULT_ACTION || (address >= REG_KEY_OFFSET && address < REG_INDEX_BIT + 44)) begin
      commit_change();
    end else if (address >= REG_DATA && address < REG_DATA + 32) begin
      data_register[(address - REG_DATA) / 4] = value;
      data_known[(address - REG_DATA) / 4] = 1'b1;
    end else if (ecc_register(address, table_number, kind)) begin
      case (kind)
        0: ecc_corrected[table_number] = 0;
        1: ecc_uncorrectable[table_number] = 0;
        default: ecc_last[table_number] = '0;
      endcase
    end
  endfunction

  function automatic void abandon_change();
    if (change_kind != CHANGE_NONE) begin
      if (change_kind == CHANGE_INIT || change_kind == CHANGE_INDEX || change_kind == CHANGE_ACTION || change_kind == CHANGE_SLICE) begin
        error("bench abandoned a table change it cannot resolve");
      end
      change_kind = CHANGE_NONE;
    end
  endfunction

  function automatic void finish_write(int ticket, logic [15:0] address, logic [31:0] value, logic [1:0] expected);
    if (write_dropped(ticket)) begin
      error($sformatf("write to %04h was dropped", address));
      abandon_change();
      return;
    end
    if (write_resp[ticket % TICKETS] !== expected) begin
      error($sformatf("write of %08h to %04h: response %0d, expected %0d", value, address, write_resp[ticket % TICKETS], expected));
    end
    end_write(address, value, expected);
  endfunction

  // a write whose expected response comes from a scenario file
  function automatic void finish_file_write(int ticket, logic [15:0] address, logic [31:0] value, logic [1:0] expected,
                                            logic [1:0] file_resp);
    if (write_dropped(ticket)) begin
      error($sformatf("write to %04h was dropped", address));
      abandon_change();
      return;
    end
    if (write_resp[ticket % TICKETS] !== file_resp) begin
      error($sformatf("scenario write of %08h to %04h: response %0d, expected %0d", value, address, write_resp[ticket % TICKETS], file_resp));
    end else if (file_resp !== expected) begin
      note($sformatf("scenario write of %08h to %04h: response %0d, bench model says %0d", value, address, file_resp, expected));
    end
    end_write(address, value, expected);
  endfunction

  function automatic void finish_read(int ticket, logic [15:0] address);
    logic [31:0] expected;
    logic [31:0] mask;
    logic [1:0] expected_resp;
    if (read_dropped(ticket)) begin
      error($sformatf("read of %04h was dropped", address));
      return;
    end
    expected_read(address, expected, mask, expected_resp);
    if (read_resp[ticket % TICKETS] !== expected_resp) begin
      error($sformatf("read of %04h: response %0d, expected %0d", address, read_resp[ticket % TICKETS], expected_resp));
    end else if (((read_data[ticket % TICKETS] ^ expected) & mask) !== '0) begin
      error($sformatf("read of %04h: %08h, expected %08h (mask %08h)", address, read_data[ticket % TICKETS], expected, mask));
    end
  endfunction


  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  // Register accesses and the model's work on them run in one process, and
  // the tests reach it through small tasks, so the model is built only once.
  localparam int ACCESS_WRITE = 0;
  localparam int ACCESS_FILE_WRITE = 1;
  localparam int ACCESS_CHECK = 2;
  localparam int ACCESS_READ = 3;
  localparam int ACCESS_PLAIN_WRITE = 4;
  localparam int ACCESS_PLAIN_READ = 5;
  localparam int MODEL_BEGIN_WRITE = 6;
  localparam int MODEL_FINISH_WRITE = 7;
  localparam int MODEL_END_WRITE = 8;
  localparam int MODEL_END_COMMAND = 9;
  localparam int MODEL_COMMIT = 10;

  int          access_requests = 0;
  int          access_done = 0;
  int          access_kind = 0;
  logic [15:0] access_address = '0;
  logic [31:0] access_value = '0;
  logic [1:0]  access_expected = '0;
  int          access_ticket = 0;
  bit [255:0]  access_word = '0;
  logic [31:0] access_result = '0;
  logic [1:0]  access_resp = '0;
  bit          access_dropped = 1'b0;

  initial begin
    forever begin
      wait (access_requests != access_done);
      run_access();
      access_done++;
    end
  end

  task automatic run_access();
    logic [1:0] expected;
    int ticket;
    case (access_kind)
      ACCESS_WRITE, ACCESS_FILE_WRITE: begin
        expected = begin_write(access_address, access_value);
        ticket = write_post(access_address, access_value);
        write_wait(ticket);
        if (access_kind == ACCESS_WRITE) begin
          finish_write(ticket, access_address, access_value, expected);
        end else begin
          finish_file_write(ticket, access_address, access_value, expected, access_expected);
        end
      end
      ACCESS_CHECK, ACCESS_READ: begin
        ticket = read_post(access_address);
        read_wait(ticket);
        finish_read(ticket, access_address);
        access_result = read_data[ticket % TICKETS];
      end
      ACCESS_PLAIN_WRITE: begin
        ticket = write_post(access_address, access_value);
        write_wait(ticket);
        access_resp = write_resp[ticket % TICKETS];
        access_dropped = write_dropped(ticket);
      end
      ACCESS_PLAIN_READ: begin
        ticket = read_post(access_address);
        read_wait(ticket);
        access_result = read_data[ticket % TICKETS];
        access_resp = read_resp[ticket % TICKETS];
        access_dropped = read_dropped(ticket);
      end
      MODEL_BEGIN_WRITE: access_resp = begin_write(access_address, access_value);
      MODEL_FINISH_WRITE: finish_write(access_ticket, access_address, access_value, access_expected);
      MODEL_END_WRITE: end_write(access_address, access_value, access_expected);
      MODEL_END_COMMAND: end_command(access_value, 1'b1);
      MODEL_COMMIT: begin
        change_value = access_word;
        commit_change();
      end
      default: error($sformatf("unknown register access %0d", access_kind));
    endcase
  endtask

  task automatic access(input int kind, input logic [15:0] address, input logic [31:0] value, input logic [1:0] expected);
    wait (access_requests == access_done);
    access_kind = kind;
    access_address = address;
    access_value = value;
    access_expected = expected;
    access_requests++;
    wait (access_requests == access_done);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    access(ACCESS_WRITE, address, value, 2'b00);
  endtask

  task automatic reg_write_expect(input logic [15:0] address, input logic [31:0] value, input logic [1:0] file_resp);
    access(ACCESS_FILE_WRITE, address, value, file_resp);
  endtask

  task automatic reg_check(input logic [15:0] address);
    access(ACCESS_CHECK, address, '0, 2'b00);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    access(ACCESS_READ, address, '0, 2'b00);
    value = access_result;
  endtask

  // accesses with no expectation: the value, the response and whether it was dropped
  task automatic plain_read(input logic [15:0] address, output logic [31:0] value, output logic [1:0] resp, output bit dropped);
    access(ACCESS_PLAIN_READ, address, '0, 2'b00);
    value = access_result;
    resp = access_resp;
    dropped = access_dropped;
  endtask

  task automatic plain_write(input logic [15:0] address, input logic [31:0] value, output logic [1:0] resp, output bit dropped);
    access(ACCESS_PLAIN_WRITE, address, value, 2'b00);
    resp = access_resp;
    dropped = access_dropped;
  endtask

  // the model's side of a write that a test drives itself
  task automatic model_begin_write(input logic [15:0] address, input logic [31:0] value, output logic [1:0] expected);
    access(MODEL_BEGIN_WRITE, address, value, 2'b00);
    expected = access_resp;
  endtask

  task automatic model_finish_write(input int ticket, input logic [15:0] address, input logic [31:0] value, input logic [1:0] expected);
    wait (access_requests == access_done);
    access_ticket = ticket;
    access(MODEL_FINISH_WRITE, address, value, expected);
  endtask

  task automatic model_end_write(input logic [15:0] address, input logic [31:0] value, input logic [1:0] expected);
    access(MODEL_END_WRITE, address, value, expected);
  endtask

  task automatic model_end_command(input logic [31:0] command);
    access(MODEL_END_COMMAND, REG_CMD, command, 2'b00);
  endtask

  task automatic model_commit(input bit [255:0] word);
    wait (access_requests == access_done);
    access_word = word;
    access(MODEL_COMMIT, '0, '0, 2'b00);
  endtask

  // ---------------------------------------------------------------------------
  // Table access
  // ---------------------------------------------------------------------------

  task automatic do_stage_word(input int w, input bit [31:0] value);
    if (!data_known[w] || data_register[w] != value) begin
      reg_write(REG_DATA + 16'(4 * w), value);
    end
  endtask

  task automatic do_stage_data(input bit [255:0] word);
    for (int w = 0; w < data_words; w++) begin
      do_stage_word(w, word[32*w +: 32]);
    end
  endtask

  task automatic do_index_write(input int address, input bit [31:0] value);
    do_stage_word(0, value);
    reg_write(REG_CMD, command_word(OP_WRITE, TABLE_INDEX, 0, 0, address));
  endtask

  task automatic do_action_write(input int table_number, input int address, input bit [31:0] value);
    do_stage_word(0, value);
    reg_write(REG_CMD, command_word(OP_WRITE, TABLE_ACTION, 0, table_number, address));
  endtask

  // stored word given bit for bit, check bits included
  task automatic do_raw_write(input int table_number, input int sram, input int address, input bit [38:0] stored);
    do_stage_word(0, stored[31:0]);
    do_stage_word(1, {25'b0, stored[38:32]});
    reg_write(REG_CMD, command_word(OP_WRITE, table_number, 0, sram, address, 1'b1));
  endtask

  task automatic do_slice_write(input int slice, input int sram, input int address, input bit [255:0] word);
    do_stage_data(word);
    reg_write(REG_CMD, command_word(OP_WRITE, TABLE_SLICE, slice, sram, address));
  endtask

  task automatic do_read_data_registers();
    for (int w = 0; w < data_words; w++) begin
      reg_check(REG_DATA + 16'(4 * w));
    end
  endtask

  task automatic do_slice_read(input int slice, input int sram, input int address);
    reg_write(REG_CMD, command_word(OP_READ, TABLE_SLICE, slice, sram, address));
    do_read_data_registers();
  endtask

  task automatic do_word_read(input int table_number, input int sram, input int address);
    reg_write(REG_CMD, command_word(OP_READ, table_number, 0, sram, address));
    reg_check(REG_DATA);
    reg_check(REG_DATA + 4);
    reg_check(REG_STATUS);
  endtask

  task automatic do_init_tables(input bit [31:0] other_bits);
    reg_write(REG_CMD, (other_bits & ~32'h3) | OP_INIT);
  endtask

  function automatic bit [15:0] meta_field(int slice, int entry, int bucket);
    return slice_memory[slice][META_SRAM + entry / 16][bucket][16*(entry % 16) +: 16];
  endfunction

  function automatic int rule_number(int slice, int bucket, int entry);
    return slice * 64 * entries + bucket * entries + entry;
  endfunction

  function automatic bit index_key_bit(int key_bit);
    for (int j = 0; j < 11; j++) begin
      if (int'(index_bit[j]) == key_bit) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // a sparse mask in one or two 32-bit words of the key, mostly clear of the index bits
  function automatic bit [127:0] random_mask();
    bit [127:0] mask;
    int first;
    mask = '0;
    if (chance(12)) begin
      return mask;
    end
    first = random_below(4);
    mask[32*first +: 32] = random32() & random32() & random32();
    if (chance(30)) begin
      mask[32*((first + 1) % 4) +: 32] = random32() & random32() & random32() & random32();
    end
    if (chance(85)) begin
      for (int k = 0; k < 128; k++) begin
        if (index_key_bit(k)) begin
          mask[k] = 1'b0;
        end
      end
    end
    return mask;
  endfunction

  // Rule write in the order software must use under traffic: action, entry, then metadata
  task automatic do_rule_write(input int slice, input int bucket, input int entry, input bit [127:0] value, input bit [127:0] mask,
                               input int priority_value, input bit valid, input bit [31:0] action);
    int rule;
    bit [255:0] meta;
    rule = rule_number(slice, bucket, entry);
    do_action_write(rule / 2048, rule % 2048, action);
    do_slice_write(slice, entry, bucket, {mask, value & mask});
    meta = slice_memory[slice][META_SRAM + entry / 16][bucket];
    meta[16*(entry % 16) +: 16] = {3'(random_below(8)), valid, 12'(priority_value)};
    do_slice_write(slice, META_SRAM + entry / 16, bucket, meta);
  endtask

  // Several rules in one bucket, with one metadata write for each metadata word
  task automatic do_bucket_fill(input int slice, input int bucket, input int count, input int priority_range);
    bit [255:0] meta [0:3];
    bit touched [0:3];
    int entry;
    int rule;
    bit [127:0] mask;
    int group;
    for (int m = 0; m < 4; m++) begin
      meta[m] = slice_memory[slice][META_SRAM + m][bucket];
      touched[m] = 1'b0;
    end
    group = random_below(meta_srams);
    for (int k = 0; k < count; k++) begin
      entry = chance(70) ? 16 * group + random_below(16) : random_below(entries);
      if (entry >= entries) begin
        entry = random_below(entries);
      end
      rule = rule_number(slice, bucket, entry);
      mask = random_mask();
      do_action_write(rule / 2048, rule % 2048, random32());
      do_slice_write(slice, entry, bucket, {mask, random128() & mask});
      meta[entry / 16][16*(entry % 16) +: 16] = {3'(random_below(8)), chance(90), 12'(random_below(priority_range))};
      touched[entry / 16] = 1'b1;
    end
    for (int m = 0; m < meta_srams; m++) begin
      if (touched[m]) begin
        do_slice_write(slice, META_SRAM + m, bucket, meta[m]);
      end
    end
  endtask

  // index words at fresh addresses, each slice pointed at a bucket from a small pool
  task automatic do_index_fill(input int count, input int max_chain);
    int address;
    bit [31:0] word;
    for (int k = 0; k < count; k++) begin
      do begin
        address = random_below(2048);
      end while (listed(address, active_addresses));
      word = '0;
      for (int slice = 0; slice < 4; slice++) begin
        word[8*slice +: 6] = 6'(bucket_pool[slice][random_below(bucket_pool[slice].size())]);
        word[8*slice+6 +: 2] = 2'(random_below(max_chain + 1));
      end
      do_index_write(address, word);
      active_addresses.push_back(address);
    end
  endtask

  // a typical table: a few buckets a slice with a handful of rules each
  task automatic do_populate(input int address_count, input int buckets_per_slice, input int rules_per_bucket,
                             input int max_chain, input int priority_range);
    int bucket;
    for (int slice = 0; slice < 4; slice++) begin
      bucket_pool[slice].delete();
      while (bucket_pool[slice].size() < buckets_per_slice) begin
        bucket = random_below(64);
        if (!listed(bucket, bucket_pool[slice])) begin
          bucket_pool[slice].push_back(bucket);
        end
      end
    end
    do_index_fill(address_count, max_chain);
    for (int slice = 0; slice < slices; slice++) begin
      foreach (bucket_pool[slice][k]) begin
        for (int step = 0; step <= max_chain; step++) begin
          do_bucket_fill(slice, (bucket_pool[slice][k] + step) % 64, rules_per_bucket, priority_range);
        end
      end
    end
  endtask

  task automatic do_random_config();
    int offsets [$];
    int bits [$];
    int value;
    while (offsets.size() < 16) begin
      value = random_below(64);
      if (!listed(value, offsets)) begin
        offsets.push_back(value);
      end
    end
    while (bits.size() < 11) begin
      value = random_below(128);
      if (!listed(value, bits)) begin
        bits.push_back(value);
      end
    end
    for (int i = 0; i < key_bytes; i++) begin
      reg_write(REG_KEY_OFFSET + 16'(4 * i), 32'(offsets[i]));
    end
    for (int j = 0; j < index_bits; j++) begin
      reg_write(REG_INDEX_BIT + 16'(4 * j), 32'(bits[j]));
    end
    reg_write(REG_DEFAULT_ACTION, random32());
  endtask

  task automatic do_enable(input bit on);
    reg_write(REG_CTRL, {31'b0, on});
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // the shadow of everything rst_n clears
  function automatic void shadow_clk_reset();
    ctrl_enable = 1'b0;
    foreach (key_offset[i]) begin
      key_offset[i] = '0;
    end
    foreach (index_bit[j]) begin
      index_bit[j] = '0;
    end
    default_action = '0;
    foreach (data_register[w]) begin
      data_register[w] = '0;
      data_known[w] = 1'b1;
    end
    cmd_register = '0;
    cmd_known = 1'b1;
    read_corrected = 1'b0;
    read_uncorrectable = 1'b0;
    for (int t = 0; t < 8; t++) begin
      ecc_corrected[t] = 0;
      ecc_uncorrectable[t] = 0;
      ecc_last[t] = '0;
      ecc_known[t] = 1'b1;
    end
    clk_reset_flag = 1'b1;
    clk_reset_known = 1'b1;
    if (change_kind == CHANGE_KEY_OFFSET || change_kind == CHANGE_INDEX_BIT || change_kind == CHANGE_DEFAULT) begin
      change_kind = CHANGE_NONE;
    end
  endfunction

  function automatic void rst_n_fall();
    rst_n = 1'b0;
    rst_edges = 0;
    rst_aclk_edges = 0;
    rst_seen_low = 1'b1;
    shadow_clk_reset();
  endfunction

  function automatic void rst_n_rise();
    rst_n = 1'b1;
    rst_release_cycle = cycle;
    rst_release_aclk_edges = 0;
  endfunction

  function automatic void aresetn_fall();
    aresetn = 1'b0;
    aresetn_aclk_edges = 0;
    if (rst_n === 1'b1) begin
      clk_reset_flag = 1'b0;
      clk_reset_known = 1'b1;
    end else begin
      clk_reset_known = 1'b0;
    end
  endfunction

  function automatic void aresetn_rise();
    aresetn = 1'b1;
    aresetn_release_cycle = cycle;
    aresetn_release_aclk_edges = 0;
  endfunction

  // rst_n alone, at a clk falling edge
  task automatic pulse_rst_n(input int length = 8);
    @(negedge clk);
    rst_n_fall();
    idle_cycles(length);
    rst_n_rise();
  endtask

  // aresetn alone, from an AXI drive point
  task automatic pulse_aresetn(input int length = 4);
    int k;
    aclk_step();
    aresetn_fall();
    for (k = 0; k < length; k++) begin
      aclk_step();
    end
    aresetn_rise();
  endtask

  // aresetn alone for its minimum length, from any clk falling edge
  task automatic pulse_aresetn_clk();
    @(negedge clk);
    aresetn_fall();
    idle_cycles(8);
    aresetn_rise();
  endtask

  // the request was offered at the first AXI drive point after the reset pin rose
  function automatic void check_first_offer(longint offered, longint released, string what);
    if (offered < released || offered > released + 2) begin
      error($sformatf("%s offered at cycle %0d, not in the first aclk cycle after the reset pin rose at cycle %0d", what, offered, released));
    end
  endfunction

  // both resets, at their minimum lengths, with a small offset between them
  task automatic pulse_both(input int offset);
    @(negedge clk);
    if (offset >= 0) begin
      rst_n_fall();
      idle_cycles(offset);
      aresetn_fall();
      idle_cycles(8 - offset);
      rst_n_rise();
      idle_cycles(offset);
      aresetn_rise();
    end else begin
      aresetn_fall();
      idle_cycles(-offset);
      rst_n_fall();
      idle_cycles(8 + offset);
      aresetn_rise();
      idle_cycles(-offset);
      rst_n_rise();
    end
    clk_reset_known = 1'b0;
  endtask

  task automatic read_identity();
    logic [31:0] value;
    logic [1:0] resp;
    bit dropped;
    plain_read(REG_ID, value, resp, dropped);
    if (dropped || resp !== RESP_OKAY || value[31:16] !== 16'h4841) begin
      finish_fail($sformatf("ID reads %08h with response %0d", value, resp));
    end
    if (value[7:0] < 24 || value[7:0] > 48 || value[15:8] != (value[7:0] + 7) / 8) begin
      error($sformatf("ID %08h gives %0d entries and %0d action tables", value, value[7:0], value[15:8]));
    end else begin
      entries = int'(value[7:0]);
      action_tables = int'(value[15:8]);
      meta_srams = (entries + 15) / 16;
    end
  endtask

  // Both resets from the start, aresetn released first so that CLK_RESET is set
  task automatic start_up();
    idle_cycles(16);
    aresetn_rise();
    idle_cycles(16);
    shadow_clk_reset();
    rst_n_rise();
    armed = 1'b1;
    axi_armed = 1'b1;
    idle_cycles(4);
    read_identity();
  endtask

  // the usual table, configuration and enable behind a test
  task automatic standard_setup(input int address_count, input int buckets_per_slice, input int rules_per_bucket,
                                input int max_chain, input int priority_range);
    start_up();
    init_tables();
    random_config();
    populate(address_count, buckets_per_slice, rules_per_bucket, max_chain, priority_range);
    enable();
  endtask

  // ---------------------------------------------------------------------------
  // Table traffic in spare slots
  // ---------------------------------------------------------------------------

  task automatic do_random_table_change(input bit with_config);
    int slice;
    int bucket;
    int entry;
    int address;
    int choice;
    bit [31:0] word;
    decoded_t decoded;
    choice = random_below(with_config ? 10 : 8);
    address = active_addresses[random_below(active_addresses.size())];
    decoded = ecc_decode(index_memory[address]);
    slice = random_below(4);
    bucket = int'(decoded.data[8*slice +: 6]);
    entry = random_below(entries);
    case (choice)
      0, 1, 2: do_rule_write(slice, bucket, entry, random128(), random_mask(), random_below(16), chance(85), random32());
      3, 4: begin
        word = decoded.data;
        word[8*slice +: 6] = 6'(bucket_pool[slice][random_below(bucket_pool[slice].size())]);
        do_index_write(address, word);
      end
      5, 6: do_action_write(random_below(action_tables), random_below(2048), random32());
      7: reg_write(REG_DEFAULT_ACTION, random32());
      default: reg_write(REG_KEY_OFFSET + 16'(4 * random_below(16)), 32'(random_below(64)));
    endcase
  endtask

  // ---------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // Table port
  // ---------------------------------------------------------------------------

  // Table operations run in a process of their own, for the same reason as
  // the register accesses: their code then exists once.
  localparam int TABLE_STAGE_WORD = 0;
  localparam int TABLE_STAGE_DATA = 1;
  localparam int TABLE_INDEX_WRITE = 2;
  localparam int TABLE_ACTION_WRITE = 3;
  localparam int TABLE_RAW_WRITE = 4;
  localparam int TABLE_SLICE_WRITE = 5;
  localparam int TABLE_READ_DATA = 6;
  localparam int TABLE_SLICE_READ = 7;
  localparam int TABLE_WORD_READ = 8;
  localparam int TABLE_INIT = 9;
  localparam int TABLE_RULE_WRITE = 10;
  localparam int TABLE_BUCKET_FILL = 11;
  localparam int TABLE_INDEX_FILL = 12;
  localparam int TABLE_POPULATE = 13;
  localparam int TABLE_RANDOM_CONFIG = 14;
  localparam int TABLE_ENABLE = 15;
  localparam int TABLE_RANDOM_CHANGE = 16;

  int         table_requests = 0;
  int         table_done = 0;
  int         table_kind = 0;
  int         table_argument [0:4];
  bit [255:0] table_word = '0;
  bit [127:0] table_value = '0;
  bit [127:0] table_mask = '0;
  bit         table_flag = 1'b0;

  initial begin
    forever begin
      wait (table_requests != table_done);
      run_table();
      table_done++;
    end
  end

  task automatic run_table();
    case (table_kind)
      TABLE_STAGE_WORD: do_stage_word(table_argument[0], table_word[31:0]);
      TABLE_STAGE_DATA: do_stage_data(table_word);
      TABLE_INDEX_WRITE: do_index_write(table_argument[0], table_word[31:0]);
      TABLE_ACTION_WRITE: do_action_write(table_argument[0], table_argument[1], table_word[31:0]);
      TABLE_RAW_WRITE: do_raw_write(table_argument[0], table_argument[1], table_argument[2], table_word[38:0]);
      TABLE_SLICE_WRITE: do_slice_write(table_argument[0], table_argument[1], table_argument[2], table_word);
      TABLE_READ_DATA: do_read_data_registers();
      TABLE_SLICE_READ: do_slice_read(table_argument[0], table_argument[1], table_argument[2]);
      TABLE_WORD_READ: do_word_read(table_argument[0], table_argument[1], table_argument[2]);
      TABLE_INIT: do_init_tables(table_word[31:0]);
      TABLE_RULE_WRITE: do_rule_write(table_argument[0], table_argument[1], table_argument[2], table_value, table_mask,
                                      table_argument[3], table_flag, table_word[31:0]);
      TABLE_BUCKET_FILL: do_bucket_fill(table_argument[0], table_argument[1], table_argument[2], table_argument[3]);
      TABLE_INDEX_FILL: do_index_fill(table_argument[0], table_argument[1]);
      TABLE_POPULATE: do_populate(table_argument[0], table_argument[1], table_argument[2], table_argument[3], table_argument[4]);
      TABLE_RANDOM_CONFIG: do_random_config();
      TABLE_ENABLE: do_enable(table_flag);
      TABLE_RANDOM_CHANGE: do_random_table_change(table_flag);
      default: error($sformatf("unknown table operation %0d", table_kind));
    endcase
  endtask

  task automatic table_call(input int kind, input int first, input int second, input int third, input int fourth, input int fifth);
    wait (table_requests == table_done);
    table_kind = kind;
    table_argument[0] = first;
    table_argument[1] = second;
    table_argument[2] = third;
    table_argument[3] = fourth;
    table_argument[4] = fifth;
    table_requests++;
    wait (table_requests == table_done);
  endtask

  task automatic stage_word(input int w, input bit [31:0] value);
    table_word = 256'(value);
    table_call(TABLE_STAGE_WORD, w, 0, 0, 0, 0);
  endtask

  task automatic stage_data(input bit [255:0] word);
    table_word = word;
    table_call(TABLE_STAGE_DATA, 0, 0, 0, 0, 0);
  endtask

  task automatic index_write(input int address, input bit [31:0] value);
    table_word = 256'(value);
    table_call(TABLE_INDEX_WRITE, address, 0, 0, 0, 0);
  endtask

  task automatic action_write(input int table_number, input int address, input bit [31:0] value);
    table_word = 256'(value);
    table_call(TABLE_ACTION_WRITE, table_number, address, 0, 0, 0);
  endtask

  // stored word given bit for bit, check bits included
  task automatic raw_write(input int table_number, input int sram, input int address, input bit [38:0] stored);
    table_word = 256'(stored);
    table_call(TABLE_RAW_WRITE, table_number, sram, address, 0, 0);
  endtask

  task automatic slice_write(input int slice, input int sram, input int address, input bit [255:0] word);
    table_word = word;
    table_call(TABLE_SLICE_WRITE, slice, sram, address, 0, 0);
  endtask

  task automatic read_data_registers();
    table_call(TABLE_READ_DATA, 0, 0, 0, 0, 0);
  endtask

  task automatic slice_read(input int slice, input int sram, input int address);
    table_call(TABLE_SLICE_READ, slice, sram, address, 0, 0);
  endtask

  task automatic word_read(input int table_number, input int sram, input int address);
    table_call(TABLE_WORD_READ, table_number, sram, address, 0, 0);
  endtask

  task automatic init_tables(input bit [31:0] other_bits = '0);
    table_word = 256'(other_bits);
    table_call(TABLE_INIT, 0, 0, 0, 0, 0);
  endtask

  task automatic rule_write(input int slice, input int bucket, input int entry, input bit [127:0] value, input bit [127:0] mask,
                            input int priority_value, input bit valid, input bit [31:0] action);
    table_value = value;
    table_mask = mask;
    table_flag = valid;
    table_word = 256'(action);
    table_call(TABLE_RULE_WRITE, slice, bucket, entry, priority_value, 0);
  endtask

  task automatic bucket_fill(input int slice, input int bucket, input int count, input int priority_range);
    table_call(TABLE_BUCKET_FILL, slice, bucket, count, priority_range, 0);
  endtask

  task automatic index_fill(input int count, input int max_chain);
    table_call(TABLE_INDEX_FILL, count, max_chain, 0, 0, 0);
  endtask

  task automatic populate(input int address_count, input int buckets_per_slice, input int rules_per_bucket,
                          input int max_chain, input int priority_range);
    table_call(TABLE_POPULATE, address_count, buckets_per_slice, rules_per_bucket, max_chain, priority_range);
  endtask

  task automatic random_config();
    table_call(TABLE_RANDOM_CONFIG, 0, 0, 0, 0, 0);
  endtask

  task automatic enable(input bit on = 1'b1);
    table_flag = on;
    table_call(TABLE_ENABLE, 0, 0, 0, 0, 0);
  endtask

  task automatic random_table_change(input bit with_config);
    table_flag = with_config;
    table_call(TABLE_RANDOM_CHANGE, 0, 0, 0, 0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    longint window_start;
    longint window_cycles;
    longint accepted_start;
    longint results_start;
    real rate;
    real completed_rate;
    real load_accepted;
    real load_completed;

    standard_setup(48, 3, 6, 0, 16);

    // sustained load at 85% with table writes in spare slots
    source_load = 85;
    source_mode = SOURCE_RANDOM;
    measure_latency = 1'b1;
    latency_max = 0;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    window_start = cycle;
    accepted_start = accepted_count;
    results_start = result_count;
    while (cycle - window_start < 12000) begin
      random_table_change(1'b0);
      idle_cycles(random_below(40));
    end
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    window_cycles = cycle - window_start;
    load_accepted = 100.0 * real'(accepted_count - accepted_start) / real'(window_cycles);
    load_completed = 100.0 * real'(result_count - results_start) / real'(window_cycles);
    idle_cycles(40);

    // saturation: a key offered at every edge, no chains and no table traffic
    source_load = 100;
    idle_cycles(40);
    hdr_ready_must_be_high = 1'b1;
    accepted_start = accepted_count;
    results_start = result_count;
    window_start = cycle;
    idle_cycles(2000);
    window_cycles = cycle - window_start;
    rate = 100.0 * real'(accepted_count - accepted_start) / real'(window_cycles);
    completed_rate = 100.0 * real'(result_count - results_start) / real'(window_cycles);
    hdr_ready_must_be_high = 1'b0;
    measure_latency = 1'b0;
    idle_cycles(40);
    stop_keys();
    $display("FIGURE load_accepted_pct %0.1f", load_accepted);
    $display("FIGURE load_completed_pct %0.1f", load_completed);
    $display("FIGURE lookup_rate_pct %0.1f", rate);
    $display("FIGURE completed_rate_pct %0.1f", completed_rate);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (rate < 100.0) begin
      error($sformatf("lookup rate %0.1f%% under saturation", rate));
    end
    if (completed_rate < 100.0) begin
      error($sformatf("result rate %0.1f%% under saturation", completed_rate));
    end
    if (latency_max == 0) begin
      error("no unchained key was measured");
    end
    if (latency_max > LATENCY_LIMIT) begin
      error($sformatf("latency %0d cycles over the limit of %0d", latency_max, LATENCY_LIMIT));
    end
  endtask

  // the hold that one chained key gives, on its own
  task automatic chain_hold(input int address, input int expected);
    source_mode = SOURCE_QUEUE;
    header_queue.push_back(header_for_address(address, 1'b1));
    wait_keys_offered();
    count_ready_low = 1'b1;
    ready_low_count = 0;
    ready_hold_expected = 0;
    for (int k = 0; k < 40; k++) begin
      header_queue.push_back(header_for_address(unchained_address(), 1'b1));
    end
    wait_keys_offered();
    wait_results();
    count_ready_low = 1'b0;
    if (ready_low_count != expected) begin
      error($sformatf("a key with a chain of %0d held hdr_ready low for %0d cycles", expected, ready_low_count));
    end
  endtask

  function automatic int chain_of(int address);
    decoded_t decoded;
    int longest;
    decoded = ecc_decode(index_memory[address]);
    longest = 0;
    for (int slice = 0; slice < 4; slice++) begin
      if (int'(decoded.data[8*slice+6 +: 2]) > longest) begin
        longest = int'(decoded.data[8*slice+6 +: 2]);
      end
    end
    return longest;
  endfunction

  function automatic int unchained_address();
    return unchained_addresses[random_below(unchained_addresses.size())];
  endfunction

  task automatic test_chains();
    int wrap_slice;
    int wrap_address;
    bit [127:0] wrap_key;
    bit [255:0] meta;
    int rule_low;
    lookup_t expected;
    int chain;
    int address;

    start_up();
    init_tables();
    random_config();

    // buckets near the wrap and elsewhere, chains of 0 to 3
    for (int slice = 0; slice < 4; slice++) begin
      bucket_pool[slice] = '{62, 63, 0, 1 + random_below(20), 30 + random_below(20)};
    end
    index_fill(28, 3);
    for (int slice = 0; slice < slices; slice++) begin
      for (int bucket = 0; bucket < slice_words; bucket++) begin
        if (bucket >= 62 || bucket <= 4 || listed(bucket, bucket_pool[slice]) || listed(bucket - 1, bucket_pool[slice]) ||
            listed(bucket - 2, bucket_pool[slice]) || listed(bucket - 3, bucket_pool[slice])) begin
          bucket_fill(slice, bucket, 3, 8);
        end
      end
    end

    // chain wrap tie: equal priorities in buckets 63 and 0 of one slice
    wrap_slice = random_below(4);
    do begin
      wrap_address = random_below(2048);
    end while (listed(wrap_address, active_addresses));
    index_write(wrap_address, 32'(7'b1_000000 | 63) << (8 * wrap_slice));
    active_addresses.push_back(wrap_address);
    rule_write(wrap_slice, 63, 5, '0, '0, 4000, 1'b1, random32());
    rule_write(wrap_slice, 0, 7, '0, '0, 4000, 1'b1, random32());
    wrap_key = random128();
    for (int j = 0; j < 11; j++) begin
      wrap_key[index_bit[j]] = wrap_address[j];
    end
    expected = lookup(header_for_key(wrap_key), 1'b0);
    rule_low = rule_number(wrap_slice, 0, 7);
    if (!expected.result.hit || int'(expected.result.rule) != rule_low) begin
      error($sformatf("chain wrap set-up gives %s, not rule %0d", show_result(expected.result), rule_low));
    end

    foreach (active_addresses[k]) begin
      chain = chain_of(active_addresses[k]);
      if (chain == 0) begin
        unchained_addresses.push_back(active_addresses[k]);
      end else begin
        chained_addresses[chain].push_back(active_addresses[k]);
      end
    end
    for (int c = 1; c <= longest_chain; c++) begin
      if (chained_addresses[c].size() == 0) begin
        do begin
          address = random_below(2048);
        end while (listed(address, active_addresses));
        index_write(address, {2'(c), 6'(62), 2'(0), 6'(bucket_pool[2][3]), 2'(c - 1), 6'(63), 2'(0), 6'(bucket_pool[0][4])});
        active_addresses.push_back(address);
        chained_addresses[c].push_back(address);
      end
    end
    if (unchained_addresses.size() == 0) begin
      do begin
        address = random_below(2048);
      end while (listed(address, active_addresses));
      index_write(address, {2'(0), 6'(bucket_pool[3][0]), 2'(0), 6'(bucket_pool[2][1]), 2'(0), 6'(bucket_pool[1][2]), 2'(0), 6'(bucket_pool[0][3])});
      active_addresses.push_back(address);
      unchained_addresses.push_back(address);
    end
    enable();

    // a single chained key holds hdr_ready low for its chain length
    for (int c = 1; c <= longest_chain; c++) begin
      chain_hold(chained_addresses[c][0], c);
    end

    // back to back: two chained keys, then an unchained one, and mixes
    source_mode = SOURCE_QUEUE;
    count_ready_low = 1'b1;
    ready_low_count = 0;
    ready_hold_expected = 0;
    for (int k = 0; k < 60; k++) begin
      header_queue.push_back(header_for_address(chained_addresses[1 + random_below(3)][0], 1'b1));
      header_queue.push_back(header_for_address(chained_addresses[1 + random_below(3)][0], 1'b1));
      header_queue.push_back(header_for_address(unchained_address(), 1'b1));
      if (chance(30)) begin
        header_queue.push_back(header_for_key(wrap_key ^ (random128() & ~index_mask())));
      end
      for (int n = random_below(4); n > 0; n--) begin
        header_queue.push_back(random_header());
      end
    end
    wait_keys_offered();
    wait_results();
    idle_cycles(8);
    count_ready_low = 1'b0;
    if (ready_low_count != ready_hold_expected) begin
      error($sformatf("chained keys held hdr_ready low for %0d cycles, their chains add up to %0d", ready_low_count, ready_hold_expected));
    end

    // every key chained, at the longest chains
    count_ready_low = 1'b1;
    ready_low_count = 0;
    ready_hold_expected = 0;
    for (int k = 0; k < 80; k++) begin
      header_queue.push_back(header_for_address(chained_addresses[3 - random_below(2)][0], 1'b1));
    end
    wait_keys_offered();
    wait_results();
    idle_cycles(8);
    count_ready_low = 1'b0;
    if (ready_low_count < ready_hold_expected) begin
      error($sformatf("chained keys held hdr_ready low for %0d cycles, their chains add up to %0d", ready_low_count, ready_hold_expected));
    end
    stop_keys();
  endtask

  function automatic bit [127:0] index_mask();
    bit [127:0] mask;
    mask = '0;
    for (int j = 0; j < 11; j++) begin
      mask[index_bit[j]] = 1'b1;
    end
    return mask;
  endfunction

  // R19: a DATA or CMD write offered while a command waits for its slot
  task automatic restage_during_command(input logic [31:0] command, input logic [15:0] second_address, input logic [31:0] second_value);
    logic [1:0] expected_first;
    logic [1:0] expected_second;
    int first;
    int second;

    model_begin_write(REG_CMD, command, expected_first);
    first = write_post(REG_CMD, command);
    second = write_post(second_address, second_value);
    write_wait(first);
    model_finish_write(first, REG_CMD, command, expected_first);
    model_begin_write(second_address, second_value, expected_second);
    write_wait(second);
    model_finish_write(second, second_address, second_value, expected_second);
    if (write_taken_cycle[second % TICKETS] < write_answer_cycle[first % TICKETS]) begin
      error($sformatf("write to %04h was taken at cycle %0d while the command before it was answered at cycle %0d",
                      second_address, write_taken_cycle[second % TICKETS], write_answer_cycle[first % TICKETS]));
    end
  endtask

  task automatic test_updates();
    int address;
    int slice;
    int old_bucket;
    int new_bucket;
    int entry;
    int rule;
    bit [31:0] word;
    decoded_t decoded;
    logic [31:0] value;
    logic [31:0] read_value;
    logic [1:0] resp;
    logic [1:0] read_response;
    int write_ticket;
    int read_ticket;
    longint write_answer;
    longint read_answer;
    bit [255:0] meta;

    standard_setup(32, 3, 5, 0, 16);
    source_load = 100;
    source_mode = SOURCE_RANDOM;
    idle_cycles(40);

    // R3: table writes at one key a cycle, each in a forced bubble
    count_ready_low = 1'b1;
    ready_low_count = 0;
    slots_expected = 0;
    for (int k = 0; k < 30; k++) begin
      random_table_change(1'b0);
    end

    // R4: a bucket moves to another bucket of its slice, then a rule is replaced
    address = active_addresses[random_below(active_addresses.size())];
    decoded = ecc_decode(index_memory[address]);
    slice = random_below(4);
    old_bucket = int'(decoded.data[8*slice +: 6]);
    new_bucket = (old_bucket + 17 + random_below(30)) % 64;
    for (int e = 0; e < entries; e++) begin
      if (meta_field(slice, e, old_bucket) != 0 || slice_memory[slice][e][old_bucket] != 0) begin
        rule = rule_number(slice, old_bucket, e);
        action_write(rule_number(slice, new_bucket, e) / 2048, rule_number(slice, new_bucket, e) % 2048, ecc_decode(action_memory[rule / 2048][rule % 2048]).data);
        slice_write(slice, e, new_bucket, slice_memory[slice][e][old_bucket]);
      end
    end
    for (int m = 0; m < meta_srams; m++) begin
      slice_write(slice, META_SRAM + m, new_bucket, slice_memory[slice][META_SRAM + m][old_bucket]);
    end
    word = decoded.data;
    word[8*slice +: 6] = 6'(new_bucket);
    index_write(address, word);
    for (int m = 0; m < meta_srams; m++) begin
      slice_write(slice, META_SRAM + m, old_bucket, '0);
    end
    entry = random_below(entries);
    meta = slice_memory[slice][META_SRAM + entry / 16][new_bucket];
    meta[16*(entry % 16) + 12] = 1'b0;
    slice_write(slice, META_SRAM + entry / 16, new_bucket, meta);
    rule_write(slice, new_bucket, entry, random128(), random_mask(), 4095, 1'b1, random32());

    // R16: key builder and default action changes at one key a cycle
    for (int k = 0; k < 10; k++) begin
      reg_write(REG_KEY_OFFSET + 16'(4 * random_below(16)), 32'(random_below(64)));
    end
    for (int k = 0; k < 3; k++) begin
      reg_write(REG_INDEX_BIT + 16'(4 * random_below(11)), 32'(random_below(128)));
      reg_write(REG_DEFAULT_ACTION, random32());
    end
    idle_cycles(60);
    count_ready_low = 1'b0;
    if (ready_low_count != slots_expected) begin
      error($sformatf("hdr_ready was low for %0d cycles for %0d table and configuration slots", ready_low_count, slots_expected));
    end

    // R19: DATA and CMD writes wait for the command in flight
    slice = random_below(4);
    entry = random_below(entries);
    stage_data(random256());
    restage_during_command(command_word(OP_WRITE, TABLE_SLICE, slice, entry, 9), REG_DATA, random32());
    slice_read(slice, entry, 9);
    stage_data(random256());
    restage_during_command(command_word(OP_WRITE, TABLE_SLICE, slice, META_SRAM, 9), REG_DATA + 20, random32());
    slice_read(slice, META_SRAM, 9);
    restage_during_command(command_word(OP_READ, TABLE_SLICE, slice, entry, 9), REG_DATA + 12, random32());
    read_data_registers();
    stage_word(0, random32());
    restage_during_command(command_word(OP_WRITE, TABLE_ACTION, 0, 1, 77), REG_CMD, command_word(OP_READ, TABLE_ACTION, 0, 1, 77));
    read_data_registers();

    // a write and a read offered together: the write goes first
    value = random32();
    model_begin_write(REG_DEFAULT_ACTION, value, resp);
    write_ticket = write_post(REG_DEFAULT_ACTION, value);
    read_ticket = read_post(REG_DEFAULT_ACTION);
    write_wait(write_ticket);
    read_wait(read_ticket);
    model_end_write(REG_DEFAULT_ACTION, value, RESP_OKAY);
    resp = write_resp[write_ticket % TICKETS];
    write_answer = write_answer_cycle[write_ticket % TICKETS];
    read_response = read_resp[read_ticket % TICKETS];
    read_value = read_data[read_ticket % TICKETS];
    read_answer = read_answer_cycle[read_ticket % TICKETS];
    if (resp !== RESP_OKAY || read_response !== RESP_OKAY || read_value !== value || read_answer <= write_answer) begin
      error($sformatf("write and read together: write response %0d at cycle %0d, read %08h response %0d at cycle %0d, written %08h",
                      resp, write_answer, read_value, read_response, read_answer, value));
    end
    stop_keys();
  endtask

  // one stored word with errors, looked up twice and read back
  task automatic ecc_case(input int table_number, input int sram, input int address, input bit [38:0] stored,
                          input bit [511:0] header);
    raw_write(table_number, sram, address, stored);
    source_mode = SOURCE_QUEUE;
    header_queue.push_back(header);
    header_queue.push_back(header);
    wait_keys_offered();
    wait_results();
    word_read(table_number, sram, address);
  endtask

  task automatic ecc_counters();
    idle_cycles(8);
    for (int t = 0; t <= action_tables; t++) begin
      reg_check(REG_ECC + 16'(16 * t));
      reg_check(REG_ECC + 16'(16 * t + 4));
      reg_check(REG_ECC + 16'(16 * t + 8));
    end
  endtask

  function automatic bit [38:0] flipped(bit [38:0] stored, int first, int second = -1, int third = -1);
    stored[first] = ~stored[first];
    if (second >= 0) begin
      stored[second] = ~stored[second];
    end
    if (third >= 0) begin
      stored[third] = ~stored[third];
    end
    return stored;
  endfunction

  // every single flip, doubles, and a syndrome beyond 38
  task automatic ecc_word_cases(input int table_number, input int sram, input int address, input bit [31:0] data,
                                input bit [511:0] header);
    int doubles [$];
    for (int position = 0; position < code_bits; position++) begin
      ecc_case(table_number, sram, address, flipped(ecc_encode(data), position), header);
    end
    ecc_counters();
    doubles = '{0, 1, 5, 31, 2, 33, 32, 37, 36, 38, 17, 38};
    for (int k = 0; k < doubles.size(); k += 2) begin
      ecc_case(table_number, sram, address, flipped(ecc_encode(data), doubles[k], doubles[k + 1]), header);
    end
    ecc_case(table_number, sram, address, flipped(ecc_encode(data), 37, 3, 38), header);
    ecc_counters();
  endtask

  task automatic test_ecc();
    int slice;
    int bucket;
    int entry;
    int rule;
    int address;
    bit [31:0] index_data;
    bit [31:0] action_data;
    bit [127:0] key;
    bit [511:0] header;

    start_up();
    init_tables();
    random_config();

    // one rule that matches every key
    slice = random_below(4);
    bucket = random_below(64);
    entry = random_below(entries);
    rule = rule_number(slice, bucket, entry);
    rule_write(slice, bucket, entry, '0, '0, 100, 1'b1, random32());
    address = random_below(2048);
    index_data = random32() & 32'h3F3F_3F3F;
    index_data[8*slice +: 6] = 6'(bucket);
    index_write(address, index_data);
    active_addresses.push_back(address);
    key = random128();
    for (int j = 0; j < 11; j++) begin
      key[index_bit[j]] = address[j];
    end
    header = header_for_key(key);
    enable();
    status_ready_known = 1'b1;

    // the index word, then the action word of the rule that every key hits
    ecc_word_cases(TABLE_INDEX, 0, address, index_data, header);
    index_write(address, index_data);
    action_data = random32();
    ecc_word_cases(TABLE_ACTION, rule / 2048, rule % 2048, action_data, header);

    // a clean read clears the read status, and a write clears each counter
    action_write(rule / 2048, rule % 2048, action_data);
    word_read(TABLE_ACTION, rule / 2048, rule % 2048);
    for (int t = 0; t <= action_tables; t++) begin
      reg_write(REG_ECC + 16'(16 * t), random32());
      reg_write(REG_ECC + 16'(16 * t + 4), random32());
      reg_write(REG_ECC + 16'(16 * t + 8), random32());
    end
    ecc_counters();
    stop_keys();
  endtask

  // Each SRAM of a slice gets a word of mostly ones and is read back. The word at an
  // address one bit away is read too. A stuck address bit makes one of these reads
  // return the new word, because the write and the reads then meet at one address.
  task automatic sram_read_back(input int slice);
    int srams [$];
    int address;
    for (int sram = 0; sram < entries; sram++) begin
      srams.push_back(sram);
    end
    for (int m = 0; m < meta_srams; m++) begin
      srams.push_back(META_SRAM + m);
    end
    foreach (srams[k]) begin
      address = random_below(64);
      slice_write(slice, srams[k], address, ~(random256() & random256() & random256()));
      slice_read(slice, srams[k], address);
      slice_read(slice, srams[k], address ^ (1 << (srams[k] % 6)));
      if (srams[k] >= META_SRAM) begin
        slice_read(slice, srams[k], address ^ (8 << (srams[k] % 3)));
      end
    end
  endtask

  function automatic void push_key(bit [127:0] key);
    header_queue.push_back(header_for_key(key));
  endfunction

  // a metadata word with all sixteen fields valid at one priority, unused bits set
  function automatic bit [255:0] level_meta(int priority_value);
    bit [255:0] word;
    for (int j = 0; j < 16; j++) begin
      word[16*j +: 16] = {3'b101, 1'b1, 12'(priority_value)};
    end
    return word;
  endfunction

  // Every entry of bucket 0 matches value on all key bits but loose_bit and is valid at
  // priority base, so a key one bit off value misses. Then each entry in turn is raised
  // to base + 1 and wins. A rival in the neighbouring slice sits level with it or one
  // below for the key value, and one above or level for the key with loose_bit
  // flipped, so every priority bit of the winner decides a result. Last, the valid
  // bits are cleared from entry 0 up, and each entry wins a tie in turn.
  task automatic compare_sweep(input int slice, input bit [127:0] value, input int base, input int loose_bit);
    bit [127:0] loose;
    bit [127:0] mask;
    bit [255:0] meta [0:3];
    bit [255:0] word;
    int rival;
    int rival_low;
    int m;

    loose = 128'(1) << loose_bit;
    mask = ~loose;
    rival = slice ^ 1;
    rival_low = (slice < rival) ? base + 1 : base;

    for (int e = 0; e < entries; e++) begin
      slice_write(slice, e, 0, {mask, value & mask});
    end
    for (m = 0; m < meta_srams; m++) begin
      meta[m] = level_meta(base);
      slice_write(slice, META_SRAM + m, 0, meta[m]);
    end
    push_key(value);
    for (int k = 0; k < 8 * key_bytes; k++) begin
      push_key(value ^ (128'(1) << k));
    end
    wait_keys_offered();

    // rival entry 0 matches every key, entry 1 only keys with loose_bit flipped
    slice_write(rival, 0, 0, '0);
    slice_write(rival, 1, 0, {loose, ~value & loose});
    word = '0;
    word[15:0] = {4'b0001, 12'(rival_low)};
    word[31:16] = {4'b0001, 12'(rival_low + 1)};
    slice_write(rival, META_SRAM, 0, word);

    // each entry on top in turn
    for (int w = 0; w < entries; w++) begin
      m = w / 16;
      meta[m][16*(w%16) +: 12] = 12'(base + 1);
      slice_write(slice, META_SRAM + m, 0, meta[m]);
      meta[m][16*(w%16) +: 12] = 12'(base);
      push_key(value);
      push_key(value ^ loose);
      wait_keys_offered();
      if (w % 16 == 15 || w == entries - 1) begin
        slice_write(slice, META_SRAM + m, 0, meta[m]);
      end
    end
    slice_write(rival, META_SRAM, 0, '0);

    // ties, won by the lowest valid entry
    for (int i = 0; i < entries; i++) begin
      push_key(value);
      wait_keys_offered();
      meta[i/16][16*(i%16) + 12] = 1'b0;
      slice_write(slice, META_SRAM + i / 16, 0, meta[i/16]);
    end
    push_key(value);
    wait_keys_offered();
  endtask

  // Each entry of bucket 63 matches on one key bit of its own, so a key picks the
  // entries that hit. Every entry alone and every pair of entries are looked up with
  // all priorities level, where the lower entry wins, and again with priorities rising
  // with the entry number, where the higher one wins.
  task automatic pair_sweep(input int slice);
    int address;
    int positions [$];
    bit polarity [0:63];
    bit [127:0] base_key;
    bit [127:0] key;
    bit [255:0] word;
    int position;
    int level;

    address = random_below(2048);
    base_key = random128();
    for (int j = 0; j < 11; j++) begin
      base_key[index_bit[j]] = address[j];
    end
    while (positions.size() < entries) begin
      position = random_below(128);
      if (!index_key_bit(position) && !listed(position, positions)) begin
        positions.push_back(position);
      end
    end
    foreach (positions[e]) begin
      polarity[e] = chance(50);
      base_key[positions[e]] = ~polarity[e];
    end

    index_write(address, 32'(63) << (8 * slice));
    for (int e = 0; e < entries; e++) begin
      slice_write(slice, e, 63, {128'(1) << positions[e], 128'(polarity[e]) << positions[e]});
    end

    for (int round = 0; round < 2; round++) begin
      level = random_below(4096);
      for (int m = 0; m < meta_srams; m++) begin
        word = level_meta(level);
        if (round == 1) begin
          for (int j = 0; j < 16; j++) begin
            word[16*j +: 12] = 12'(85 * (16 * m + j) + random_below(85));
          end
        end
        slice_write(slice, META_SRAM + m, 63, word);
      end
      for (int i = 0; i < entries; i++) begin
        key = base_key;
        key[positions[i]] = polarity[i];
        push_key(key);
        for (int j = i + 1; j < entries; j++) begin
          key = base_key;
          key[positions[i]] = polarity[i];
          key[positions[j]] = polarity[j];
          push_key(key);
        end
      end
      wait_keys_offered();
    end

    for (int m = 0; m < meta_srams; m++) begin
      slice_write(slice, META_SRAM + m, 63, '0);
    end
    index_write(address, 32'h0);
  endtask

  task automatic test_slice_access();
    int slice;
    bit [127:0] value;

    standard_setup(24, 3, 4, 0, 16);
    source_load = 100;
    source_mode = SOURCE_RANDOM;

    // Every SRAM of every slice. Slice 0 has a key at every edge and the AXI responses
    // held back at random, the others a load of 85%, which leaves free slots sooner.
    axi_backpressure = 1'b1;
    for (int s = 0; s < slices; s++) begin
      sram_read_back(s);
      axi_backpressure = 1'b0;
      source_load = 85;
    end

    // SRAM numbers and addresses that do not exist
    slice = random_below(4);
    stage_data(random256());
    reg_write(REG_CMD, command_word(OP_WRITE, TABLE_SLICE, slice, entries, 3));
    reg_write(REG_CMD, command_word(OP_WRITE, TABLE_SLICE, slice, META_SRAM - 1, 3));
    reg_write(REG_CMD, command_word(OP_WRITE, TABLE_SLICE, slice, META_SRAM + meta_srams, 3));
    reg_write(REG_CMD, command_word(OP_WRITE, TABLE_SLICE, slice, 0, 64));
    reg_write(REG_CMD, command_word(OP_WRITE, TABLE_SLICE, slice, 0, 2047));
    reg_write(REG_CMD, command_word(OP_READ, TABLE_SLICE, slice, 63, 3));
    reg_write(REG_CMD, command_word(OP_WRITE, TABLE_ACTION, 0, action_tables, 3));
    reg_write(REG_CMD, command_word(OP_WRITE, 3, 0, 0, 3));
    reg_write(REG_CMD, 32'h3);
    slice_read(slice, 0, 3);
    stop_keys();

    // comparators and priority tree of every slice, on cleared tables
    init_tables();
    source_mode = SOURCE_QUEUE;
    value = random128();
    for (int s = 0; s < slices; s++) begin
      compare_sweep(s, value, 12'hAA9, random_below(128));
      compare_sweep(s, ~value, 12'h554, random_below(128));
      pair_sweep(s);
    end
    stop_keys();
  endtask

  // R1: one reset while a register write or read waits for its answer
  // A request that the master still held when aresetn came is offered after
  // the reset and then handled normally, so its write stands.
  task automatic late_write(input int ticket, input longint released);
    logic [1:0] expected;
    if (write_state[ticket % TICKETS] == REQUEST_ANSWERED && write_taken_cycle[ticket % TICKETS] > released &&
        write_resp[ticket % TICKETS] == RESP_OKAY) begin
      model_begin_write(write_address[ticket % TICKETS], write_value[ticket % TICKETS], expected);
      model_end_write(write_address[ticket % TICKETS], write_value[ticket % TICKETS], expected);
    end
  endtask

  task automatic rst_n_during_request(input bit write, input int delay, input logic [31:0] value);
    int ticket;
    longint reset_cycle;
    longint taken;
    longint answered;
    logic [1:0] resp;
    logic [31:0] read_value;

    ticket = write ? write_post(REG_DEFAULT_ACTION, value) : read_post(REG_ID);
    idle_cycles(delay);
    reset_cycle = cycle;
    pulse_rst_n();
    if (write) begin
      write_wait(ticket);
      late_write(ticket, cycle);
      resp = write_resp[ticket % TICKETS];
      taken = write_taken_cycle[ticket % TICKETS];
      answered = write_answer_cycle[ticket % TICKETS];
    end else begin
      read_wait(ticket);
      resp = read_resp[ticket % TICKETS];
      read_value = read_data[ticket % TICKETS];
      taken = read_taken_cycle[ticket % TICKETS];
      answered = read_answer_cycle[ticket % TICKETS];
    end
    if ((write && write_dropped(ticket)) || (!write && read_dropped(ticket))) begin
      error($sformatf("request across rst_n at cycle %0d was dropped", reset_cycle));
    end else if (taken <= reset_cycle + 8 && answered > reset_cycle + 8 && resp !== RESP_SLVERR) begin
      error($sformatf("request taken at cycle %0d and answered at cycle %0d, after rst_n fell at cycle %0d, with response %0d, not SLVERR",
                      taken, answered, reset_cycle, resp));
    end
    if (!write && resp === RESP_OKAY && read_value !== {16'h4841, 8'(action_tables), 8'(entries)}) begin
      error($sformatf("ID read across rst_n returned %08h with OKAY", read_value));
    end
    idle_cycles(40);
    reg_check(REG_DEFAULT_ACTION);
    reg_check(REG_CTRL);
    reg_check(REG_STATUS);
    reg_write(REG_STATUS, 32'h4);
  endtask

  // a few transfers, odd or even in number, and then rst_n alone
  task automatic transfers_then_rst_n(input int count);
    for (int k = 0; k < count; k++) begin
      if (k % 2 == 0) begin
        reg_write(REG_DEFAULT_ACTION, random32());
      end else begin
        reg_check(REG_DEFAULT_ACTION);
      end
    end
    enable();
    idle_cycles(4);
    pulse_rst_n();
    idle_cycles(60);
    reg_check(REG_DEFAULT_ACTION);
    reg_check(REG_CTRL);
    reg_write(REG_STATUS, 32'h4);
  endtask

  // rst_n in each clk cycle of one register write or read
  task automatic rst_n_in_each_cycle(input bit write);
    logic [31:0] value;
    logic [1:0] resp;
    bit dropped;
    longint start;
    int length;
    start = cycle;
    if (write) begin
      plain_write(REG_DEFAULT_ACTION, 32'h1234_5678, resp, dropped);
      length = int'(write_answer_cycle[(write_posted - 1) % TICKETS] - start);
    end else begin
      plain_read(REG_ID, value, resp, dropped);
      length = int'(read_answer_cycle[(read_posted - 1) % TICKETS] - start);
    end
    reg_write(REG_DEFAULT_ACTION, 32'h0);
    for (int delay = 0; delay <= length + 2; delay++) begin
      rst_n_during_request(write, delay, 32'hA5A5_0000 | delay);
    end
  endtask

  task automatic test_reset_clk();
    logic [31:0] value;
    logic [1:0] resp;
    bit dropped;
    int ticket;
    int slice;
    bit [255:0] old_word;
    bit [255:0] new_word;
    logic [255:0] seen_word;

    standard_setup(32, 3, 5, 0, 16);
    status_ready_known = 1'b0;

    // rst_n alone in mid-traffic, then a header and a read in the first cycle after it
    source_load = 100;
    source_mode = SOURCE_RANDOM;
    idle_cycles(100 + random_below(50));
    pulse_rst_n();
    if (hdr_valid !== 1'b1) begin
      error("no header offered in the first cycle after rst_n");
    end
    plain_read(REG_STATUS, value, resp, dropped);
    check_first_offer(read_offer_cycle[(read_posted - 1) % TICKETS], rst_release_cycle, "STATUS read after rst_n");
    if (resp !== RESP_OKAY || value[2] !== 1'b1 || value[8] !== 1'b0) begin
      error($sformatf("STATUS after rst_n reads %08h with response %0d", value, resp));
    end
    idle_cycles(30);
    reg_check(REG_CTRL);
    reg_check(REG_CMD);
    reg_check(REG_DEFAULT_ACTION);
    for (int i = 0; i < key_bytes; i++) begin
      reg_check(REG_KEY_OFFSET + 16'(4 * i));
    end
    for (int j = 0; j < index_bits; j++) begin
      reg_check(REG_INDEX_BIT + 16'(4 * j));
    end
    read_data_registers();
    ecc_counters();
    reg_write(REG_STATUS, 32'h4);
    reg_check(REG_STATUS);
    enable();
    idle_cycles(200);
    stop_keys();

    // R1: no replay after an odd and after an even number of transfers
    transfers_then_rst_n(3);
    transfers_then_rst_n(4);

    // R1: rst_n in each clk cycle of a pending write and a pending read
    rst_n_in_each_cycle(1'b1);
    rst_n_in_each_cycle(1'b0);

    // N1: a table write waiting for its slot when rst_n comes
    random_config();
    enable();
    source_mode = SOURCE_RANDOM;
    idle_cycles(20);
    slice = random_below(4);
    old_word = slice_memory[slice][3][12];
    new_word = random256();
    stage_data(new_word);
    model_begin_write(REG_CMD, command_word(OP_WRITE, TABLE_SLICE, slice, 3, 12), resp);
    ticket = write_post(REG_CMD, command_word(OP_WRITE, TABLE_SLICE, slice, 3, 12));
    idle_cycles(14);
    pulse_rst_n();
    write_wait(ticket);
    resp = write_resp[ticket % TICKETS];
    if (resp !== RESP_SLVERR) begin
      error($sformatf("command pending at rst_n answered with %0d, not SLVERR", resp));
    end
    stop_keys();
    idle_cycles(20);

    // the word may be old or new, but whole
    plain_write(REG_CMD, command_word(OP_READ, TABLE_SLICE, slice, 3, 12), resp, dropped);
    for (int w = 0; w < data_words; w++) begin
      plain_read(REG_DATA + 16'(4 * w), value, resp, dropped);
      seen_word[32*w +: 32] = value;
    end
    if (seen_word !== old_word && seen_word !== new_word) begin
      error($sformatf("table word after rst_n is neither the old nor the new one: %h", seen_word));
    end
    model_commit(seen_word);
    foreach (data_register[w]) begin
      data_register[w] = seen_word[32*w +: 32];
    end
    cmd_register = command_word(OP_READ, TABLE_SLICE, slice, 3, 12);
    random_config();
    enable();
    source_mode = SOURCE_RANDOM;
    idle_cycles(100);
    stop_keys();

    // the cases of reset_held, which sign-off runs here
    rst_n_on_held_requests();
  endtask

  // R15 and N4: aresetn while a command is in the engine
  task automatic aresetn_during_command(input logic [31:0] command, input int delay, input int slots);
    logic [1:0] expected;
    logic [1:0] resp;
    logic [31:0] value;
    bit dropped;
    int ticket;
    model_begin_write(REG_CMD, command, expected);
    if (expected !== RESP_OKAY) begin
      error("bench set up an invalid command");
    end
    count_ready_low = 1'b1;
    ready_low_count = 0;
    ticket = write_post(REG_CMD, command);
    wait_taken(ticket);
    idle_cycles(delay);
    pulse_aresetn();
    write_wait(ticket);
    if (!write_dropped(ticket)) begin
      error($sformatf("command answered at cycle %0d although aresetn came while it was in flight", write_answer_cycle[ticket % TICKETS]));
    end

    // an access in the first aclk cycle after the release waits for the engine
    plain_read(REG_CTRL, value, resp, dropped);
    check_first_offer(read_offer_cycle[(read_posted - 1) % TICKETS], aresetn_release_cycle, "CTRL read after aresetn");
    if (ready_low_count < slots) begin
      error($sformatf("AXI ready rose after aresetn with %0d of the command's %0d slots seen", ready_low_count, slots));
    end
    count_ready_low = 1'b0;
    if (dropped || resp !== RESP_OKAY || value !== {31'b0, ctrl_enable}) begin
      error($sformatf("CTRL read after aresetn: %08h response %0d", value, resp));
    end
    model_end_command(command);
  endtask

  // a few transfers, odd or even in number, and then aresetn alone
  task automatic transfers_then_aresetn(input int count);
    for (int k = 0; k < count; k++) begin
      if (k % 2 == 0) begin
        reg_write(REG_DEFAULT_ACTION, random32());
      end else begin
        reg_check(REG_DEFAULT_ACTION);
      end
    end
    pulse_aresetn();
    idle_cycles(40);
    reg_check(REG_DEFAULT_ACTION);
  endtask

  // aresetn from each clk cycle of one register write or read, so that both of
  // its synchronizers see it in every phase
  task automatic aresetn_in_each_cycle(input bit write);
    logic [31:0] value;
    logic [1:0] resp;
    bit dropped;
    longint start;
    int length;
    int ticket;
    start = cycle;
    if (write) begin
      plain_write(REG_DATA + 8, 32'h0, resp, dropped);
      length = int'(write_answer_cycle[(write_posted - 1) % TICKETS] - start);
    end else begin
      plain_read(REG_ID, value, resp, dropped);
      length = int'(read_answer_cycle[(read_posted - 1) % TICKETS] - start);
    end
    data_register[2] = '0;
    for (int delay = 0; delay <= length + 2; delay++) begin
      ticket = write ? write_post(REG_DATA + 8, 32'h5A00_0000 | delay) : read_post(REG_ID);
      idle_cycles(delay);
      pulse_aresetn_clk();
      if (write) begin
        write_wait(ticket);
      end else begin
        read_wait(ticket);
      end
      data_known[2] = 1'b0;
      reg_check(REG_ID);
      reg_write(REG_DATA + 8, 32'h0);
    end
  endtask

  task automatic test_reset_axi();
    logic [31:0] value;
    logic [1:0] resp;
    bit dropped;
    int slice;
    int ticket;
    longint init_start;

    standard_setup(32, 3, 5, 0, 16);
    reg_check(REG_STATUS);

    // aresetn alone in mid-traffic: lookups go on
    source_load = 100;
    source_mode = SOURCE_RANDOM;
    idle_cycles(60);
    hdr_ready_must_be_high = 1'b1;
    pulse_aresetn();
    plain_read(REG_STATUS, value, resp, dropped);
    check_first_offer(read_offer_cycle[(read_posted - 1) % TICKETS], aresetn_release_cycle, "STATUS read after aresetn");
    if (resp !== RESP_OKAY || value[2] !== 1'b0) begin
      error($sformatf("STATUS after aresetn reads %08h with response %0d", value, resp));
    end
    idle_cycles(40);
    hdr_ready_must_be_high = 1'b0;
    reg_check(REG_DEFAULT_ACTION);

    // R15: a slice read, a slice write and an index write in the engine
    slice = random_below(4);
    aresetn_during_command(command_word(OP_READ, TABLE_SLICE, slice, 2, 20), 16, 4);
    read_data_registers();
    stage_data(random256());
    aresetn_during_command(command_word(OP_WRITE, TABLE_SLICE, slice, META_SRAM, 20), 16, 1);
    read_data_registers();
    stage_word(0, {random32() & 32'h3F3F_3F3F});
    aresetn_during_command(command_word(OP_WRITE, TABLE_INDEX, 0, 0, active_addresses[0]), 12, 1);

    // N4: the next command gets its own answer
    slice_read(slice, META_SRAM, 20);
    word_read(TABLE_INDEX, 0, active_addresses[0]);
    idle_cycles(100);

    // R15: an init in the engine
    model_begin_write(REG_CMD, OP_INIT, resp);
    ticket = write_post(REG_CMD, OP_INIT);
    wait_taken(ticket);
    init_start = cycle;
    idle_cycles(200);
    pulse_aresetn();
    write_wait(ticket);
    if (!write_dropped(ticket)) begin
      error("init answered although aresetn came while it ran");
    end
    ticket = read_post(REG_CTRL);
    read_wait(ticket);
    if (!ready_at_handshake || read_taken_cycle[ticket % TICKETS] - init_start < 2048) begin
      error($sformatf("AXI ready rose %0d cycles after the init started, with hdr_ready %b", read_taken_cycle[ticket % TICKETS] - init_start, ready_at_handshake));
    end
    model_end_command(OP_INIT);
    stop_keys();
    reg_check(REG_CTRL);

    // no stray answer after an odd and an even number of transfers
    transfers_then_aresetn(3);
    transfers_then_aresetn(4);

    // aresetn in each clk cycle of a pending register write and read
    aresetn_in_each_cycle(1'b1);
    aresetn_in_each_cycle(1'b0);

    // the cases of axi_reset_valid, which sign-off runs here
    aresetn_on_responses();
  endtask

  // both resets while one register transfer is under way
  task automatic both_during_request(input bit write, input int delay, input int offset);
    int ticket;
    longint released;
    ticket = write ? write_post(REG_DEFAULT_ACTION, 32'hC3C3_0000 | delay) : read_post(REG_ID);
    idle_cycles(delay);
    pulse_both(offset);
    released = cycle;
    if (write) begin
      write_wait(ticket);
      late_write(ticket, released);
    end else begin
      read_wait(ticket);
    end
    idle_cycles(20);

    // the block works afterwards
    reg_check(REG_DEFAULT_ACTION);
    reg_write(REG_STATUS, 32'h4);
    enable();
    source_mode = SOURCE_QUEUE;
    for (int k = 0; k < 3; k++) begin
      header_queue.push_back(random_header());
    end
    wait_keys_offered();
    wait_results();
    source_mode = SOURCE_OFF;
  endtask

  // both resets in each clk cycle of one register write or read
  task automatic both_in_each_cycle(input bit write);
    logic [31:0] value;
    logic [1:0] resp;
    bit dropped;
    longint start;
    int length;
    start = cycle;
    if (write) begin
      plain_write(REG_DATA + 4, 32'h0, resp, dropped);
      length = int'(write_answer_cycle[(write_posted - 1) % TICKETS] - start);
    end else begin
      plain_read(REG_ID, value, resp, dropped);
      length = int'(read_answer_cycle[(read_posted - 1) % TICKETS] - start);
    end
    data_register[1] = '0;
    for (int delay = 0; delay <= length + 2; delay++) begin
      both_during_request(write, delay, random_below(7) - 3);
    end
  endtask

  task automatic test_reset_both();
    decoded_t decoded;

    // start from whatever state the simulator gave, with no reset before this one
    idle_cycles(4 + random_below(4));
    pulse_both(random_below(7) - 3);
    shadow_clk_reset();
    idle_cycles(6);
    armed = 1'b1;
    axi_armed = 1'b1;
    read_identity();
    init_tables();

    // the reset configuration reads header byte 0 and index bit 0, so fill words 0 and 2047
    active_addresses = '{0, 2047};
    index_write(0, {2'b0, 6'(random_below(64)), 2'b0, 6'(random_below(64)), 2'b0, 6'(random_below(64)), 2'b0, 6'(random_below(64))});
    index_write(2047, {2'b0, 6'(random_below(64)), 2'b0, 6'(random_below(64)), 2'b0, 6'(random_below(64)), 2'b0, 6'(random_below(64))});
    foreach (active_addresses[k]) begin
      decoded = ecc_decode(index_memory[active_addresses[k]]);
      for (int slice = 0; slice < slices; slice++) begin
        bucket_fill(slice, int'(decoded.data[8*slice +: 6]), 2, 16);
      end
    end

    both_in_each_cycle(1'b1);
    both_in_each_cycle(1'b0);
  endtask

  // The clk domain starts from the simulator's start state and is reset once, by
  // rst_n alone at its minimum length. aresetn alone has cleared the front end
  // before that, and a header is offered at every edge throughout.
  task automatic test_reset_clk_start();
    logic [31:0] value;
    logic [1:0] resp;
    bit dropped;

    source_load = 100;
    source_mode = SOURCE_RANDOM;
    idle_cycles(4 + random_below(4));
    pulse_aresetn();
    idle_cycles(20 + random_below(8));

    // rst_n alone for 8 cycles. The checks start at the third aclk edge, where the
    // readies fall, and after the sixth clk edge, where the results are cleared.
    // Until then the outputs follow the unreset clk domain.
    @(negedge clk);
    rst_n_fall();
    idle_cycles(6);
    armed = 1'b1;
    axi_armed = 1'b1;
    idle_cycles(2);
    rst_n_rise();
    if (hdr_valid !== 1'b1) begin
      error("no header offered in the first cycle after rst_n");
    end

    // a read in the first aclk cycle after it waits for the readies
    plain_read(REG_STATUS, value, resp, dropped);
    check_first_offer(read_offer_cycle[(read_posted - 1) % TICKETS], rst_release_cycle, "STATUS read after rst_n");
    if (dropped || resp !== RESP_OKAY || value[2] !== 1'b1 || value[8] !== 1'b0) begin
      error($sformatf("STATUS after rst_n from the start state reads %08h with response %0d", value, resp));
    end
    read_identity();
    reset_values();

    // the block works from here
    reg_write(REG_STATUS, 32'h4);
    init_tables();
    random_config();
    populate(16, 2, 4, 1, 16);
    enable();
    idle_cycles(300);
    stop_keys();
  endtask

  // The aclk domain starts from the simulator's start state and is reset once, by
  // aresetn alone at its minimum length, after rst_n alone has cleared the clk domain.
  task automatic test_reset_axi_start();
    logic [31:0] value;
    logic [1:0] resp;
    bit dropped;

    source_load = 100;
    source_mode = SOURCE_RANDOM;
    idle_cycles(4 + random_below(4));
    @(negedge clk);
    rst_n_fall();
    idle_cycles(6);
    armed = 1'b1;
    idle_cycles(2);
    rst_n_rise();
    idle_cycles(10 + random_below(8));

    // aresetn alone for 4 aclk cycles, with the AXI checks on once the front end is cleared
    aclk_step();
    aresetn_fall();
    for (int k = 0; k < 4; k++) begin
      aclk_step();
    end
    axi_armed = 1'b1;
    aresetn_rise();

    plain_read(REG_STATUS, value, resp, dropped);
    check_first_offer(read_offer_cycle[(read_posted - 1) % TICKETS], aresetn_release_cycle, "STATUS read after aresetn");
    if (dropped || resp !== RESP_OKAY || value[2] !== 1'b0 || value[8] !== 1'b0) begin
      error($sformatf("STATUS after aresetn from the start state reads %08h with response %0d", value, resp));
    end
    read_identity();
    reset_values();

    init_tables();
    random_config();
    populate(16, 2, 4, 1, 16);
    enable();
    idle_cycles(300);
    stop_keys();
  endtask

  // every register that rst_n clears
  task automatic reset_values();
    reg_check(REG_CTRL);
    reg_check(REG_CMD);
    reg_check(REG_DEFAULT_ACTION);
    for (int i = 0; i < key_bytes; i++) begin
      reg_check(REG_KEY_OFFSET + 16'(4 * i));
    end
    for (int j = 0; j < index_bits; j++) begin
      reg_check(REG_INDEX_BIT + 16'(4 * j));
    end
    read_data_registers();
    ecc_counters();
  endtask

  // Requests that rst_n catches waiting in the front end. Edges are clk edges counted
  // from the aclk edge that takes the requests (edge 0), so aclk edges are the even ones.

  // responses given since the counts were taken, after a margin for a late second one
  task automatic check_responses(input int writes_before, input int reads_before, input int writes, input int reads,
                                 input string what);
    idle_cycles(80);
    if (write_responses - writes_before != writes || read_responses - reads_before != reads) begin
      error($sformatf("%s: %0d write and %0d read responses, expected %0d and %0d", what,
                      write_responses - writes_before, read_responses - reads_before, writes, reads));
    end
  endtask

  // A slice read command and a DATA[2] read taken together at edge 0, so the read
  // waits behind the command. rst_n falls between edges 2 and 3 and rises between
  // 10 and 11, and the command's SLVERR is held by BREADY until edge 14.
  task automatic rst_n_behind_command();
    logic [31:0] command;
    int write_ticket;
    int read_ticket;
    int writes_before;
    int reads_before;
    longint start;

    command = command_word(OP_READ, TABLE_SLICE, 1, 0, 5);
    writes_before = write_responses;
    reads_before = read_responses;
    bready_low = 1'b1;
    @(posedge clk);
    write_ticket = write_post(REG_CMD, command);
    read_ticket = read_post(REG_DATA + 8);
    wait_taken(write_ticket);
    start = write_taken_cycle[write_ticket % TICKETS];
    if (read_taken_cycle[read_ticket % TICKETS] != start) begin
      error($sformatf("read taken at cycle %0d, not with the command at cycle %0d", read_taken_cycle[read_ticket % TICKETS], start));
    end

    aclk_step();
    rst_n_fall();
    idle_cycles(8);
    rst_n_rise();

    // BREADY is 1 from the drive point after edge 12. Edge 14 is also where the aclk
    // copy of rst_n is released, so the read is left for after the reset.
    @(posedge clk);
    bready_low = 1'b0;
    write_wait(write_ticket);
    read_wait(read_ticket);
    note($sformatf("command answered at edge %0d, read at edge %0d", write_answer_cycle[write_ticket % TICKETS] - start,
                   read_answer_cycle[read_ticket % TICKETS] - start));

    if (write_dropped(write_ticket) || write_resp[write_ticket % TICKETS] !== RESP_SLVERR) begin
      error($sformatf("command %08h cut by rst_n: response %0d, not SLVERR", command, write_resp[write_ticket % TICKETS]));
    end
    if (read_dropped(read_ticket)) begin
      error("read held behind the command got no response");
    end else if (read_resp[read_ticket % TICKETS] !== RESP_SLVERR || read_data[read_ticket % TICKETS] !== '0) begin
      error($sformatf("read of %04h taken at edge 0 beside the command: response %0d data %08h at edge %0d, not SLVERR with 0",
                      REG_DATA + 8, read_resp[read_ticket % TICKETS], read_data[read_ticket % TICKETS],
                      read_answer_cycle[read_ticket % TICKETS] - start));
    end
    check_responses(writes_before, reads_before, 1, 1, "command and read across rst_n");

    reg_check(REG_DATA + 8);
    reg_check(REG_CMD);
    reg_write(REG_STATUS, 32'h4);
  endtask

  // A read and one part of a DATA[3] write taken at the first aclk edge after rst_n
  // falls, the pin falling just after the aclk edge before or one clk cycle later.
  // The master offers the other part once its ready is back after the reset.
  task automatic rst_n_beside_write_part(input bit address_first, input bit late_fall);
    logic [31:0] value;
    logic [1:0] expected;
    int write_ticket;
    int read_ticket;
    int writes_before;
    int reads_before;
    longint fall_cycle;
    string part;

    part = address_first ? "address" : "data";
    value = random32();
    model_begin_write(REG_DATA + 12, value, expected);
    writes_before = write_responses;
    reads_before = read_responses;
    if (address_first) begin
      write_data_lag = 1000;
    end else begin
      write_address_lag = 1000;
    end
    aclk_step();
    @(posedge clk);
    write_ticket = write_post(REG_DATA + 12, value);
    read_ticket = read_post(REG_DATA + 12);

    aclk_step();
    if (late_fall) begin
      @(negedge clk);
    end
    rst_n_fall();
    fall_cycle = cycle;
    idle_cycles(8);
    rst_n_rise();
    write_address_lag = 0;
    write_data_lag = 0;

    if (read_taken_cycle[read_ticket % TICKETS] != fall_cycle + (late_fall ? 1 : 2)) begin
      error($sformatf("read taken at cycle %0d, not at the first aclk edge after rst_n fell at cycle %0d",
                      read_taken_cycle[read_ticket % TICKETS], fall_cycle));
    end
    if (!(address_first ? offer_aw_done : offer_w_done)) begin
      error($sformatf("write %s not taken before rst_n", part));
    end

    // the other part once its ready is back
    waiting_for = "the AXI readies to rise after rst_n";
    while ((address_first ? s_axi_wready : s_axi_awready) !== 1'b1) begin
      @(negedge clk);
    end
    @(posedge clk);
    if (address_first) begin
      data_lag_left = 1;
    end else begin
      address_lag_left = 1;
    end
    write_wait(write_ticket);
    read_wait(read_ticket);

    model_finish_write(write_ticket, REG_DATA + 12, value, expected);
    if (read_dropped(read_ticket)) begin
      error($sformatf("read beside the write %s got no response", part));
    end else if (read_resp[read_ticket % TICKETS] !== RESP_SLVERR || read_data[read_ticket % TICKETS] !== '0) begin
      error($sformatf("read of %04h taken beside the write %s at the first aclk edge of rst_n: response %0d data %08h, not SLVERR with 0",
                      REG_DATA + 12, part, read_resp[read_ticket % TICKETS], read_data[read_ticket % TICKETS]));
    end
    check_responses(writes_before, reads_before, 1, 1, $sformatf("write %s and read across rst_n", part));

    reg_check(REG_DATA + 12);
    reg_write(REG_STATUS, 32'h4);
  endtask

  task automatic rst_n_on_held_requests();
    rst_n_behind_command();
    rst_n_beside_write_part(1'b1, 1'b0);
    rst_n_beside_write_part(1'b0, 1'b1);
    rst_n_beside_write_part(1'b1, 1'b1);
    rst_n_beside_write_part(1'b0, 1'b0);
  endtask

  task automatic test_reset_held();
    start_up();
    rst_n_on_held_requests();
  endtask

  // aresetn while a response waits for its ready, with the pin falling just after an
  // aclk edge or one clk cycle later. A read taken beside the write waits as well.
  task automatic aresetn_on_held_response(input bit write, input bit late_fall, input bit with_read);
    logic [31:0] value;
    int ticket;
    int read_ticket;

    value = random32();
    if (write) begin
      bready_low = 1'b1;
      ticket = write_post(REG_DATA + 12, value);
      if (with_read) begin
        read_ticket = read_post(REG_DATA + 12);
      end
    end else begin
      rready_low = 1'b1;
      ticket = read_post(REG_DATA + 12);
    end
    waiting_for = "a response held by its ready";
    while ((write ? s_axi_bvalid : s_axi_rvalid) !== 1'b1) begin
      @(negedge clk);
    end
    idle_cycles(4);

    aclk_step();
    if (late_fall) begin
      @(negedge clk);
    end
    if ((write ? s_axi_bvalid : s_axi_rvalid) !== 1'b1) begin
      error("the response was not held when aresetn fell");
    end
    aresetn_fall();
    idle_cycles(8);
    aresetn_rise();
    @(posedge clk);
    bready_low = 1'b0;
    rready_low = 1'b0;

    if (write) begin
      write_wait(ticket);
      if (!write_dropped(ticket)) begin
        error($sformatf("write response held across aresetn was taken at cycle %0d", write_answer_cycle[ticket % TICKETS]));
      end
      if (with_read) begin
        read_wait(read_ticket);
      end
      data_register[3] = value;
      data_known[3] = 1'b1;
    end else begin
      read_wait(ticket);
      if (!read_dropped(ticket)) begin
        error($sformatf("read response held across aresetn was taken at cycle %0d", read_answer_cycle[ticket % TICKETS]));
      end
    end
    idle_cycles(20);
    reg_check(REG_DATA + 12);
  endtask

  // aresetn from each clk cycle after a request is taken, so that its answer from the
  // clk side comes before, during or after the reset
  task automatic aresetn_after_forward(input bit write);
    logic [31:0] value;
    logic [1:0] resp;
    bit dropped;
    int length;
    int ticket;

    if (write) begin
      plain_write(REG_DATA + 12, 32'h0, resp, dropped);
      length = int'(write_answer_cycle[(write_posted - 1) % TICKETS] - write_taken_cycle[(write_posted - 1) % TICKETS]);
    end else begin
      plain_read(REG_DATA + 12, value, resp, dropped);
      length = int'(read_answer_cycle[(read_posted - 1) % TICKETS] - read_taken_cycle[(read_posted - 1) % TICKETS]);
    end
    data_register[3] = '0;
    for (int delay = 0; delay <= length + 2; delay++) begin
      ticket = write ? write_post(REG_DATA + 12, 32'h3C00_0000 | delay) : read_post(REG_DATA + 12);
      waiting_for = "the request to be taken";
      while ((write ? write_taken_cycle[ticket % TICKETS] : read_taken_cycle[ticket % TICKETS]) < 0) begin
        @(negedge clk);
      end
      idle_cycles(delay);
      pulse_aresetn_clk();
      if (write) begin
        write_wait(ticket);
        data_known[3] = 1'b0;
      end else begin
        read_wait(ticket);
      end
      reg_check(REG_ID);
      reg_write(REG_DATA + 12, 32'h0);
    end
  endtask

  task automatic aresetn_on_responses();
    aresetn_on_held_response(1'b1, 1'b0, 1'b0);
    aresetn_on_held_response(1'b0, 1'b0, 1'b0);
    aresetn_on_held_response(1'b1, 1'b1, 1'b1);
    aresetn_on_held_response(1'b0, 1'b1, 1'b0);
    aresetn_after_forward(1'b1);
    aresetn_after_forward(1'b0);
  endtask

  task automatic test_axi_reset_valid();
    start_up();
    aresetn_on_responses();
  endtask

  // one register write and one read to the same register, with the write's address or
  // data offered some cycles after the read
  task automatic write_beside_read(input int address_lag, input int data_lag);
    logic [31:0] value;
    logic [1:0] expected;
    int write_ticket;
    int read_ticket;

    value = random32();
    model_begin_write(REG_DEFAULT_ACTION, value, expected);
    write_address_lag = address_lag;
    write_data_lag = data_lag;
    write_ticket = write_post(REG_DEFAULT_ACTION, value);
    read_ticket = read_post(REG_DEFAULT_ACTION);
    write_wait(write_ticket);
    read_wait(read_ticket);
    write_address_lag = 0;
    write_data_lag = 0;
    model_finish_write(write_ticket, REG_DEFAULT_ACTION, value, expected);
    if (read_taken_cycle[read_ticket % TICKETS] >= write_taken_cycle[write_ticket % TICKETS]) begin
      error($sformatf("read taken at cycle %0d, not before the write completed at cycle %0d",
                      read_taken_cycle[read_ticket % TICKETS], write_taken_cycle[write_ticket % TICKETS]));
    end
    if (read_resp[read_ticket % TICKETS] !== RESP_OKAY || read_data[read_ticket % TICKETS] !== value ||
        read_answer_cycle[read_ticket % TICKETS] <= write_answer_cycle[write_ticket % TICKETS]) begin
      error($sformatf("read beside a write with lags %0d and %0d: %08h response %0d at cycle %0d, write %08h answered at cycle %0d",
                      address_lag, data_lag, read_data[read_ticket % TICKETS], read_resp[read_ticket % TICKETS],
                      read_answer_cycle[read_ticket % TICKETS], value, write_answer_cycle[write_ticket % TICKETS]));
    end
  endtask

  // clear an error counter while every cycle counts an event, then read it
  task automatic clear_while_counting(input logic [15:0] address, output logic [31:0] value);
    int write_ticket;
    int read_ticket;
    longint bound;
    write_ticket = write_post(address, random32());
    write_wait(write_ticket);
    read_ticket = read_post(address);
    read_wait(read_ticket);
    value = read_data[read_ticket % TICKETS];
    bound = read_answer_cycle[read_ticket % TICKETS] - write_taken_cycle[write_ticket % TICKETS];
    if (write_resp[write_ticket % TICKETS] !== RESP_OKAY || read_resp[read_ticket % TICKETS] !== RESP_OKAY ||
        value == 0 || longint'(value) > bound) begin
      error($sformatf("counter %04h cleared under lookups reads %0d with responses %0d and %0d, at most %0d cycles after the clear",
                      address, value, write_resp[write_ticket % TICKETS], read_resp[read_ticket % TICKETS], bound));
    end
  endtask

  task automatic test_ordering();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [1:0] resp;
    logic [1:0] expected;
    bit dropped;
    int write_ticket;
    int read_ticket;
    int address;
    int slice;
    int bucket;
    int entry;
    int rule;
    bit [31:0] index_data;
    bit [31:0] action_data;

    standard_setup(16, 2, 4, 0, 16);
    source_load = 100;
    source_mode = SOURCE_RANDOM;
    idle_cycles(40);

    // a read taken beside a write that is still missing its data or its address
    for (int lag = 1; lag <= 3; lag += 2) begin
      write_beside_read(0, lag);
      write_beside_read(lag, 0);
    end

    // a write offered while a read is out: the read returns the old value
    old_value = default_action;
    value = random32();
    read_ticket = read_post(REG_DEFAULT_ACTION);
    waiting_for = "the read to be taken";
    while (read_taken_cycle[read_ticket % TICKETS] < 0) begin
      @(negedge clk);
    end
    model_begin_write(REG_DEFAULT_ACTION, value, expected);
    write_ticket = write_post(REG_DEFAULT_ACTION, value);
    read_wait(read_ticket);
    write_wait(write_ticket);
    model_finish_write(write_ticket, REG_DEFAULT_ACTION, value, expected);
    if (read_data[read_ticket % TICKETS] !== old_value ||
        write_taken_cycle[write_ticket % TICKETS] <= read_answer_cycle[read_ticket % TICKETS]) begin
      error($sformatf("write behind a read: read %08h (old %08h) answered at cycle %0d, write taken at cycle %0d",
                      read_data[read_ticket % TICKETS], old_value, read_answer_cycle[read_ticket % TICKETS],
                      write_taken_cycle[write_ticket % TICKETS]));
    end

    // no key is taken once a write of CTRL.ENABLE = 0 is answered
    reg_write(REG_CTRL, 32'h0);
    idle_cycles(60);
    enable();
    idle_cycles(40);
    stop_keys();

    // every key reads an index word and an action word with one flipped bit each
    address = random_below(2048);
    slice = random_below(4);
    bucket = random_below(64);
    entry = random_below(entries);
    rule = rule_number(slice, bucket, entry);
    action_data = random32();
    rule_write(slice, bucket, entry, '0, '0, 4095, 1'b1, action_data);
    raw_write(TABLE_ACTION, rule / 2048, rule % 2048, flipped(ecc_encode(action_data), random_below(code_bits)));
    index_data = random32() & 32'h3F3F_3F3F;
    index_data[8*slice +: 6] = 6'(bucket);
    raw_write(TABLE_INDEX, 0, address, flipped(ecc_encode(index_data), random_below(code_bits)));
    active_addresses = '{address};
    source_target = 100;
    source_mode = SOURCE_RANDOM;

    // 65,535 and more events: the counters stay at their limit
    idle_cycles(COUNTER_MAX + 200);
    reg_check(REG_ECC);
    reg_check(REG_ECC + 16'(16 * (1 + rule / 2048)));
    reg_check(REG_ECC + 8);
    if (ecc_corrected[0] != COUNTER_MAX || ecc_corrected[1 + rule / 2048] != COUNTER_MAX) begin
      error($sformatf("bench counted %0d and %0d events, not the limit", ecc_corrected[0], ecc_corrected[1 + rule / 2048]));
    end

    // A clear meets an event in its cycle: from the limit, and again at a low count.
    // Had the event won, the count from before the clear would still be there.
    ecc_known[0] = 1'b0;
    clear_while_counting(REG_ECC, value);
    clear_while_counting(REG_ECC, value);
    plain_write(REG_ECC + 8, 32'h0, resp, dropped);
    idle_cycles(4);
    plain_read(REG_ECC + 8, value, resp, dropped);
    if (resp !== RESP_OKAY || value !== {1'b1, 20'b0, 11'(address)}) begin
      error($sformatf("ECC_LAST cleared under lookups reads %08h with response %0d", value, resp));
    end
    stop_keys();
    plain_read(REG_ECC, value, resp, dropped);
    ecc_corrected[0] = int'(value);
    ecc_known[0] = 1'b1;
    ecc_counters();

    // table and configuration writes while chained keys hold hdr_ready low
    active_addresses.delete();
    index_fill(12, 3);
    source_target = 90;
    source_mode = SOURCE_RANDOM;
    for (int k = 0; k < 20; k++) begin
      random_table_change(1'b1);
    end
    stop_keys();
    ecc_counters();
  endtask

  task automatic register_checks();

    // reset values
    reg_check(REG_ID);
    reg_check(REG_CTRL);
    reg_check(REG_STATUS);
    reg_check(REG_CMD);
    reg_check(REG_DEFAULT_ACTION);
    reg_check(REG_KEY_OFFSET + 60);
    reg_check(REG_INDEX_BIT + 40);
    reg_check(REG_DATA + 28);
    ecc_counters();

    // stored bits only, and address bits [1:0] ignored
    reg_write(REG_KEY_OFFSET + 4 + 3, 32'hFFFF_FFC5);
    reg_check(REG_KEY_OFFSET + 4);
    reg_write(REG_INDEX_BIT + 8 + 1, 32'hFFFF_FF8A);
    reg_check(REG_INDEX_BIT + 8 + 2);
    reg_write(REG_DATA + 12, 32'hDEAD_BEEF);
    reg_check(REG_DATA + 15);
    reg_write(REG_ECC + 8, 32'hFFFF_FFFF);
    reg_check(REG_ECC + 8);

    // read-only and unmapped addresses
    reg_write(REG_ID, 32'h0);
    reg_check(REG_ID);
    reg_write(16'h0014, 32'h1);
    reg_check(16'h0014);
    reg_check(16'h003C);
    reg_write(16'h00AC, 32'h1);
    reg_check(16'h00AC);
    reg_check(16'h0120);
    reg_check(REG_ECC + 12);
    reg_check(REG_ECC + 16'(16 * (action_tables + 1)));
    reg_write(REG_ECC + 16'(16 * (action_tables + 1) + 4), 32'h1);
    reg_check(16'hFFFC);

    // invalid commands answer SLVERR and change nothing
    stage_data(random256());
    reg_write(REG_CMD, 32'h0000_0003);
    reg_write(REG_CMD, command_word(OP_WRITE, 3, 0, 0, 5));
    reg_write(REG_CMD, command_word(OP_READ, 3, 0, 0, 5));
    reg_write(REG_CMD, command_word(OP_WRITE, TABLE_ACTION, 0, action_tables, 5));
    reg_write(REG_CMD, command_word(OP_WRITE, TABLE_SLICE, 1, entries, 5));
    reg_write(REG_CMD, command_word(OP_WRITE, TABLE_SLICE, 1, 0, 64));
    reg_check(REG_DATA);
    word_read(TABLE_INDEX, 0, 5);
    word_read(TABLE_ACTION, action_tables - 1, 5);
    slice_read(1, 0, 5);
    reg_check(REG_CMD);

    // CLK_RESET clears on a 1 only
    reg_write(REG_STATUS, 32'hFFFF_FFFB);
    reg_check(REG_STATUS);
    reg_write(REG_STATUS, 32'h0000_0004);
    reg_check(REG_STATUS);
  endtask

  task automatic test_init();
    bit [38:0] junk;
    longint start;

    start_up();
    status_ready_known = 1'b1;

    // junk over the uninitialized tables, some of it with broken check bits
    for (int k = 0; k < slices; k++) begin
      junk = random64();
      raw_write(TABLE_INDEX, 0, random_below(2048), junk);
      raw_write(TABLE_ACTION, random_below(action_tables), random_below(2048), junk);
      stage_data(random256());
      reg_write(REG_CMD, command_word(OP_WRITE, TABLE_SLICE, k, random_below(entries), random_below(64)));
    end

    // init ignores every field but OP
    init_tables(32'hFFFF_FFFC);
    register_checks();
    random_config();
    enable();

    // every key misses with the default action
    for (int k = 0; k < 40; k++) begin
      active_addresses.push_back(random_below(2048));
    end
    source_load = 100;
    source_mode = SOURCE_RANDOM;
    idle_cycles(600);
    stop_keys();
    for (int k = 0; k < slices; k++) begin
      word_read(TABLE_INDEX, 0, active_addresses[k]);
      word_read(TABLE_ACTION, random_below(action_tables), random_below(2048));
      slice_read(k, random_below(entries), random_below(64));
    end
    ecc_counters();

    // an init under traffic: keys before it see the old tables, none enter while it runs
    populate(16, 2, 4, 1, 16);
    source_mode = SOURCE_RANDOM;
    idle_cycles(50);
    ready_low_run_max = 0;
    start = cycle;
    init_tables(random32());
    if (ready_low_run_max < 2048) begin
      error($sformatf("hdr_ready was low for at most %0d cycles in a row during init", ready_low_run_max));
    end
    idle_cycles(200);
    stop_keys();
    ecc_counters();
  endtask

  task automatic test_xprop();
    start_up();
    idle_cycles(4);
    xprop_armed = 1'b1;
    source_x_idle = 1'b1;
    init_tables();
    random_config();
    populate(8, 2, 3, 1, 16);
    enable();
    source_load = 70;
    source_mode = SOURCE_RANDOM;
    idle_cycles(150);
    reg_check(REG_STATUS);
    reg_check(REG_DEFAULT_ACTION);
    slice_read(random_below(4), 0, 0);
    word_read(TABLE_INDEX, 0, active_addresses[0]);
    stop_keys();
    pulse_both(0);
    idle_cycles(20);
    reg_check(REG_CTRL);
    reg_write(REG_STATUS, 32'h4);
  endtask

  // ---------------------------------------------------------------------------
  // Scenario files
  // ---------------------------------------------------------------------------

  logic [519:0] records [0:RECORD_LIMIT-1];
  int           record_limit = RECORD_LIMIT;

  task automatic run_scenario(input string name);
    string path;
    int file;
    int count;
    logic [7:0] op;
    logic [511:0] payload;
    logic [31:0] value;
    logic [1:0] resp;
    bit dropped;
    int keys;
    int results;

    path = {"tests/cases/", name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      error($sformatf("scenario file %s is missing", path));
      return;
    end
    $fclose(file);
    for (int k = 0; k < record_limit; k++) begin
      records[k] = '0;
    end
    $readmemh(path, records);

    // every RESULT record belongs to the oldest KEY without one
    file_expect.delete();
    keys = 0;
    results = 0;
    count = 0;
    while (count < RECORD_LIMIT && records[count][519:512] != 8'h00) begin
      if (records[count][519:512] == 8'h03) begin
        keys++;
      end else if (records[count][519:512] == 8'h04) begin
        file_expect.push_back(result_t'({records[count][0], records[count][1], records[count][15:2], records[count][47:16]}));
        results++;
      end
      count++;
    end
    if (count == RECORD_LIMIT) begin
      error($sformatf("scenario %s has no END record", name));
      return;
    end
    if (keys != results) begin
      error($sformatf("scenario %s has %0d KEY and %0d RESULT records", name, keys, results));
    end
    $display("%s scenario %s: %0d records, %0d keys", now(), name, count, keys);

    // both resets, zero staged, init and enable before every scenario
    pulse_both(0);
    shadow_clk_reset();
    idle_cycles(6);
    change_kind = CHANGE_NONE;
    active_addresses.delete();
    for (int w = 0; w < data_words; w++) begin
      reg_write(REG_DATA + 16'(4 * w), 32'h0);
    end
    init_tables();
    enable();
    cases_mode = 1'b1;
    source_mode = SOURCE_QUEUE;

    for (int k = 0; k < count; k++) begin
      op = records[k][519:512];
      payload = records[k][511:0];
      if (op != 8'h03 && op != 8'h04) begin
        wait_keys_offered();
      end
      case (op)
        8'h01: begin
          reg_write_expect(payload[15:0], payload[47:16], payload[49:48]);
        end
        8'h02: begin
          for (int w = 0; w < data_words; w++) begin
            reg_write(REG_DATA + 16'(4 * w), payload[32 + 32*w +: 32]);
          end
          reg_write_expect(REG_CMD, payload[31:0], payload[289:288]);
        end
        8'h03: begin
          header_queue.push_back(payload);
        end
        8'h04: ;
        8'h05: begin
          idle_cycles(int'(payload[15:0]));
          wait_results();
        end
        8'h06: begin
          wait_results();
          idle_cycles(4);
          plain_read(payload[15:0], value, resp, dropped);
          if (dropped || resp !== payload[49:48] || (resp === RESP_OKAY && value !== payload[47:16])) begin
            error($sformatf("scenario %s record %0d: read of %04h gives %08h response %0d, expected %08h response %0d",
                            name, k, payload[15:0], value, resp, payload[47:16], payload[49:48]));
          end
        end
        8'h07: begin
          wait_results();
          reg_write_expect(REG_CMD, payload[31:0], payload[289:288]);
          for (int w = 0; w < data_words; w++) begin
            plain_read(REG_DATA + 16'(4 * w), value, resp, dropped);
            if (dropped || resp !== RESP_OKAY || value !== payload[32 + 32*w +: 32]) begin
              error($sformatf("scenario %s record %0d: DATA[%0d] after read command %08h is %08h, expected %08h",
                              name, k, w, payload[31:0], value, payload[32 + 32*w +: 32]));
            end
          end
          plain_read(REG_STATUS, value, resp, dropped);
          if (dropped || resp !== RESP_OKAY || value[5:4] !== payload[297:296]) begin
            error($sformatf("scenario %s record %0d: STATUS after read command %08h is %08h, expected bits [5:4] %b",
                            name, k, payload[31:0], value, payload[297:296]));
          end
        end
        default: begin
          error($sformatf("scenario %s record %0d has unknown op %02h", name, k, op));
        end
      endcase
    end
    wait_keys_offered();
    wait_results();
    if (file_expect.size() != 0) begin
      error($sformatf("scenario %s: %0d RESULT records left over", name, file_expect.size()));
    end
    cases_mode = 1'b0;
    source_mode = SOURCE_OFF;
  endtask

  // every scenario of the tests/cases folder, by name
  task automatic test_cases();
    string names [$];
    names = '{"ecc_index", "ecc_action", "ties", "chains", "keys", "registers", "commands", "random"};
    start_up();
    for (int k = 0; k < names.size(); k++) begin
      run_scenario(names[k]);
    end
  endtask


  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  task automatic finish_run();
    idle_cycles(30);
    if (expect_queue.size() != 0) begin
      error($sformatf("%0d results missing at the end", expect_queue.size()));
    end
    $display("%s test %s: %0d keys, %0d results, %0d errors", now(), test_name, accepted_count, result_count, error_count);
    if (error_count != 0) begin
      finish_fail($sformatf("%0d errors", error_count));
    end else begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // Each test has a process of its own, so that no coroutine holds them all.
  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "chains") begin
      test_chains();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "updates") begin
      test_updates();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ecc") begin
      test_ecc();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "cases") begin
      test_cases();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "slice_access") begin
      test_slice_access();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_clk") begin
      test_reset_clk();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_axi") begin
      test_reset_axi();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_both") begin
      test_reset_both();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "init") begin
      test_init();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "xprop") begin
      test_xprop();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_clk_start") begin
      test_reset_clk_start();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_axi_start") begin
      test_reset_axi_start();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ordering") begin
      test_ordering();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_held") begin
      test_reset_held();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "axi_reset_valid") begin
      test_axi_reset_valid();
      finish_run();
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));

    // every run but reset_both and the two start runs starts in reset
    rst_n = (test_name == "reset_both" || test_name == "reset_clk_start" || test_name == "reset_axi_start");
    aresetn = rst_n;
    hdr_valid = 1'b0;
    hdr_key = '0;
    pkt_wr_in = '0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    rst_edges = 0;
    rst_aclk_edges = 0;
    foreach (key_offset[i]) begin
      key_offset[i] = '0;
    end
    foreach (index_bit[j]) begin
      index_bit[j] = '0;
    end
    foreach (data_register[w]) begin
      data_register[w] = '0;
      data_known[w] = 1'b1;
    end
    for (int t = 0; t < 8; t++) begin
      ecc_corrected[t] = 0;
      ecc_uncorrectable[t] = 0;
      ecc_last[t] = '0;
      ecc_known[t] = 1'b1;
    end
    for (int k = 0; k < TICKETS; k++) begin
      write_state[k] = REQUEST_PENDING;
      read_state[k] = REQUEST_PENDING;
      write_taken_cycle[k] = -1;
      read_taken_cycle[k] = -1;
    end
    bus_history[0] = '0;
    bus_history[1] = '0;

    prng = prng ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    for (int k = 0; k < test_name.len(); k++) begin
      prng = (prng ^ 64'(test_name[k])) * 64'h0000_0100_0000_01B3;
    end
    if (prng == 0) begin
      prng = 1;
    end
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload", "chains", "updates", "ecc", "reset_clk", "reset_axi", "reset_both", "init",
      "reset_clk_start", "reset_axi_start", "ordering", "reset_held", "axi_reset_valid": begin
        watchdog_limit = 200000;
      end
      "slice_access": watchdog_limit = 1000000;
      "cases": watchdog_limit = 400000;
      "xprop": watchdog_limit = 100000;
      default: finish_fail($sformatf("unknown test '%s'", test_name));
    endcase
    test_started = 1'b1;
  end

endmodule
