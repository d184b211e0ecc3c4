// AXI4-Lite slave on aclk and the aclk half of the register bridge.
// The front end takes one request at a time, a write once both its address and
// its data are held, and a write ahead of a read offered in the same cycle. The
// request crosses to clk by a toggle with held address and data, and the answer
// returns by a response toggle with held data. Both toggles pass a two-flop
// synchronizer although the clocks are related, so that the clk to aclk port
// offset can't matter.
module acl_axi_front (
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        clk_reset_aclk,
  input  logic        areset_aclk,
  input  logic        front_rst,

  // AXI4-Lite slave
  input  logic        awvalid,
  output logic        awready,
  input  logic [15:0] awaddr,
  input  logic        wvalid,
  output logic        wready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp,
  input  logic        arvalid,
  output logic        arready,
  input  logic [15:0] araddr,
  output logic        rvalid,
  input  logic        rready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,

  // request to clk
  output logic        request_toggle,
  output logic        request_write,
  output logic [13:0] request_addr,
  output logic [31:0] request_wdata,

  // response from clk
  input  logic        response_toggle,
  input  logic        response_error,
  input  logic [31:0] response_data,
  input  logic        link_open
);

  localparam logic [13:0] STATUS_WORD = 14'd2;
  localparam int CLK_RESET_BIT = 2;

  logic        response_sync;
  logic        open_sync;

  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic        write_refused;
  logic        read_refused;
  logic [13:0] aw_addr;
  logic [13:0] ar_addr;
  logic [31:0] w_data;
  logic        forwarded;
  logic        response_seen;
  logic        clk_reset_flag;
  logic        bresp_error;
  logic        rresp_error;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        accept_open;
  logic        pending;
  logic        write_go;
  logic        read_go;
  logic        toggle_clear;
  logic        answer;
  logic        abort;
  logic        finish;
  logic        drop_write;
  logic        drop_read;
  logic        write_answer;
  logic        read_answer;
  logic        status_read;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic        pending_next;

  // wstrb and the byte offset are ignored: every access is a full word
  logic unused_inputs;
  assign unused_inputs = ^{wstrb, awaddr[1:0], araddr[1:0]};

  // crossings from clk
  acl_sync u_response_sync (
    .clk (aclk),
    .d   (response_toggle),
    .q   (response_sync)
  );

  acl_sync u_open_sync (
    .clk (aclk),
    .d   (link_open),
    .q   (open_sync)
  );

  // request and response control
  always_comb begin
    aw_take = awvalid & awready;
    w_take = wvalid & wready;
    ar_take = arvalid & arready;

    accept_open = open_sync & !clk_reset_aclk & !areset_aclk & !front_rst;
    pending = forwarded | bvalid | rvalid;
    write_go = accept_open & !pending & aw_held & w_held & !write_refused;
    read_go = accept_open & !pending & ar_held & !aw_held & !w_held & !read_refused;

    toggle_clear = clk_reset_aclk | front_rst;
    answer = forwarded & (response_sync ^ response_seen) & !clk_reset_aclk;
    abort = forwarded & clk_reset_aclk;
    finish = answer | abort;

    // A request held but not yet sent when the clk side goes into reset is
    // answered with SLVERR as well, so that it can't act on the cleared registers.
    // It may wait behind a response until after the reset, so it is marked.
    drop_write = (clk_reset_aclk | write_refused) & !pending & aw_held & w_held;
    drop_read = (clk_reset_aclk | read_refused) & !pending & ar_held & !aw_held & !w_held;
    write_answer = (finish & request_write) | drop_write;
    read_answer = (finish & !request_write) | drop_read;
    status_read = !request_write & (request_addr == STATUS_WORD);
  end

  // state for the readies
  always_comb begin
    aw_held_next = (aw_held | aw_take) & !write_go & !drop_write;
    w_held_next = (w_held | w_take) & !write_go & !drop_write;
    ar_held_next = (ar_held | ar_take) & !read_go & !drop_read;
    pending_next = write_go | read_go | (forwarded & !finish)
                 | (bvalid & !bready) | (rvalid & !rready) | write_answer | read_answer;
  end

  // held request parts and readies
  always_ff @(posedge aclk) begin
    if (front_rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      write_refused <= 1'b0;
      read_refused <= 1'b0;
      aw_addr <= '0;
      ar_addr <= '0;
      w_data <= '0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;

      // a write is marked only once both its parts are held
      write_refused <= aw_held_next & w_held_next & (write_refused | clk_reset_aclk);
      read_refused <= ar_held_next & (read_refused | clk_reset_aclk);

      if (aw_take) begin
        aw_addr <= awaddr[15:2];
      end
      if (w_take) begin
        w_data <= wdata;
      end
      if (ar_take) begin
        ar_addr <= araddr[15:2];
      end

      // a read held beside a write waits for it
      awready <= accept_open & !pending_next & !aw_held_next & (!ar_held_next | w_held_next);
      wready <= accept_open & !pending_next & !w_held_next & (!ar_held_next | aw_held_next);
      arready <= accept_open & !pending_next & !aw_held_next & !w_held_next & !ar_held_next;
    end
  end

  // forwarded request
  always_ff @(posedge aclk) begin
    if (front_rst) begin
      forwarded <= 1'b0;
      request_write <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
    end else begin
      if (write_go) begin
        request_write <= 1'b1;
        request_addr <= aw_addr;
        request_wdata <= w_data;
      end else if (read_go) begin
        request_write <= 1'b0;
        request_addr <= ar_addr;
      end

      if (write_go | read_go) begin
        forwarded <= 1'b1;
      end else if (finish) begin
        forwarded <= 1'b0;
      end
    end
  end

  // toggle halves, cleared by either reset
  always_ff @(posedge aclk) begin
    if (toggle_clear) begin
      request_toggle <= 1'b0;
    end else if (write_go | read_go) begin
      request_toggle <= !request_toggle;
    end

    // Track the response toggle whenever no request is out, so that a change
    // left over from a reset of the clk side is never taken as an answer.
    if (toggle_clear) begin
      response_seen <= 1'b0;
    end else if (!forwarded | answer) begin
      response_seen <= response_sync;
    end
  end

  // response valids
  // The aresetn pin clears them at the first aclk edge at which it is low, because AXI
  // wants them low during reset and front_rst follows three edges later.
  always_ff @(posedge aclk) begin
    if (front_rst | !aresetn) begin
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      if (write_answer) begin
        bvalid <= 1'b1;
      end else if (bready) begin
        bvalid <= 1'b0;
      end

      if (read_answer) begin
        rvalid <= 1'b1;
      end else if (rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  // response codes and read data
  always_ff @(posedge aclk) begin
    if (front_rst) begin
      bresp_error <= 1'b0;
      rresp_error <= 1'b0;
      rdata <= '0;
    end else begin
      if (write_answer) begin
        bresp_error <= !answer | response_error;
      end

      if (read_answer) begin
        rresp_error <= !answer | response_error;
        if (!answer) begin
          rdata <= '0;
        end else begin
          rdata <= response_data | (32'(status_read & clk_reset_flag) << CLK_RESET_BIT);
        end
      end
    end
  end

  assign bresp = {bresp_error, 1'b0};
  assign rresp = {rresp_error, 1'b0};

  // STATUS.CLK_RESET
  always_ff @(posedge aclk) begin
    if (clk_reset_aclk) begin
      clk_reset_flag <= 1'b1;
    end else if (areset_aclk) begin
      clk_reset_flag <= 1'b0;
    end else if (write_go & (aw_addr == STATUS_WORD) & w_data[CLK_RESET_BIT]) begin
      clk_reset_flag <= 1'b0;
    end
  end

endmodule
