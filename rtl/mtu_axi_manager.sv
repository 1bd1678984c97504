// =============================================================================
// mtu_axi_manager.sv
// Fill and eviction arbiter for the AXI4 manager port
// =============================================================================

module mtu_axi_manager (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_port_n,
  input  logic          scan_mode,

  // Bank fills
  input  logic [7:0]    fill_req_valid,
  output logic [7:0]    fill_req_ready,
  input  logic [287:0]  fill_req_line,
  output logic [7:0]    fill_valid,
  output logic [127:0]  fill_data,
  output logic [7:0]    fill_error,

  // Bank evictions
  input  logic [7:0]    evict_valid,
  output logic [7:0]    evict_grant,
  input  logic [287:0]  evict_line,
  input  logic [1023:0] evict_data,
  output logic [7:0]    evict_done,
  output logic [7:0]    evict_error,

  output logic          bus_err_valid,
  output logic [35:0]   bus_err_line,
  input  logic [2:0]    bus_err_waiting,

  // AXI4 write address
  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [2:0]    axi_awid,
  output logic [39:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic [2:0]    axi_awsize,
  output logic [1:0]    axi_awburst,

  // AXI4 write data
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [127:0]  axi_wdata,
  output logic [15:0]   axi_wstrb,
  output logic          axi_wlast,

  // AXI4 write response
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [2:0]    axi_bid,
  input  logic [1:0]    axi_bresp,

  // AXI4 read address
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [2:0]    axi_arid,
  output logic [39:0]   axi_araddr,
  output logic [7:0]    axi_arlen,
  output logic [2:0]    axi_arsize,
  output logic [1:0]    axi_arburst,

  // AXI4 read data
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [2:0]    axi_rid,
  input  logic [127:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast
);

  // ---------------------------------------------------------------------------
  // Port reset
  // ---------------------------------------------------------------------------
  // A synchronizer of its own gates the AXI valid and ready outputs. The main
  // one drives the synchronous reset of every register through a large tree,
  // which is too slow for the ports, and this one sits in the east column
  // with the manager.
  logic rst_sync_n;

  mtu_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_port_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  function automatic logic [7:0] round_robin(input logic [7:0] request, input logic [2:0] last);
    logic [7:0] pick;
    logic       found;
    logic [2:0] index;
    pick  = '0;
    found = 1'b0;
    for (int i = 1; i <= 8; i++) begin
      index = last + 3'(i);
      if (!found && request[index]) begin
        pick[index] = 1'b1;
        found       = 1'b1;
      end
    end
    return pick;
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int b = 0; b < 8; b++) begin
      if (onehot[b]) begin
        index = index | 3'(b);
      end
    end
    return index;
  endfunction

  // ---------------------------------------------------------------------------
  // Bank request capture
  // ---------------------------------------------------------------------------
  logic [7:0] fill_pending_q;
  logic [7:0] evict_pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pending_q  <= '0;
      evict_pending_q <= '0;
    end else begin
      fill_pending_q  <= fill_req_valid;
      evict_pending_q <= evict_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Read arbitration
  // ---------------------------------------------------------------------------
  logic [7:0]  read_busy_q;
  logic [7:0]  read_wait_q;
  logic [2:0]  read_last_q;
  logic        read_select_valid_q;
  logic [7:0]  read_select_q;
  logic [7:0]  fill_done_q;

  logic        arvalid_q;
  logic [32:0] ar_line_q;
  logic [2:0]  ar_bank_q;

  logic [7:0]  read_candidates;
  logic [7:0]  read_pick;
  logic        ar_free;
  logic        ar_load;
  logic        read_take;
  logic [32:0] read_line;

  assign read_candidates = fill_pending_q & ~read_busy_q;
  assign read_pick       = round_robin(read_candidates, read_last_q);

  assign ar_free   = !axi_arvalid || axi_arready;
  assign ar_load   = read_select_valid_q && ar_free;
  assign read_take = (|read_candidates) && (!read_select_valid_q || ar_load);

  // The line wires are read without an input register. The bank holds its
  // line until it has seen the ready pulse, which leaves with the load below,
  // and the path gets a full cycle like the eviction bus.
  always_comb begin
    read_line = '0;
    for (int b = 0; b < 8; b++) begin
      read_line = read_line | (fill_req_line[36*b+3 +: 33] & {33{read_select_q[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last_q         <= 3'd7;
      read_select_valid_q <= 1'b0;
      read_select_q       <= '0;
    end else if (read_take) begin
      read_last_q         <= encode(read_pick);
      read_select_valid_q <= 1'b1;
      read_select_q       <= read_pick;
    end else if (ar_load) begin
      read_select_valid_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read address channel
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
    end else if (ar_load) begin
      arvalid_q <= 1'b1;
    end else if (axi_arready) begin
      arvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      ar_line_q <= read_line;
      ar_bank_q <= encode(read_select_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_req_ready <= '0;
    end else begin
      fill_req_ready <= read_select_q & {8{ar_load}};
    end
  end

  // ---------------------------------------------------------------------------
  // Read data channel
  // ---------------------------------------------------------------------------
  logic [7:0] r_bank;
  logic       r_expected;

  assign r_bank     = 8'b1 << axi_rid;
  assign r_expected = axi_rvalid && read_wait_q[axi_rid];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
      fill_error <= '0;
    end else begin
      fill_valid <= r_bank & {8{r_expected}};
      fill_error <= r_bank & {8{r_expected && axi_rresp[1]}};
    end
  end

  // Registered every cycle, with no enable behind the input budget. A bank
  // reads it only in the cycle of its own fill_valid.
  always_ff @(posedge clk) begin
    fill_data <= axi_rdata;
  end

  // A bank drops its request a cycle or two after the ready pulse, so its
  // stale valid stays masked until the second edge after fill_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_done_q <= '0;
      read_wait_q <= '0;
      read_busy_q <= '0;
    end else begin
      fill_done_q <= fill_valid;
      read_wait_q <= (read_wait_q | (read_select_q & {8{ar_load}})) & ~(r_bank & {8{r_expected}});
      read_busy_q <= (read_busy_q | (read_pick & {8{read_take}})) & ~fill_done_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Eviction arbitration
  // ---------------------------------------------------------------------------
  logic [7:0]   write_busy_q;
  logic [7:0]   write_wait_q;
  logic [2:0]   write_last_q;
  logic [7:0]   grant_delay_q;
  logic [7:0]   grant_capture_q;

  logic         awvalid_q;
  logic         wvalid_q;
  logic [32:0]  aw_line_q;
  logic [2:0]   aw_bank_q;
  logic [127:0] w_data_q;

  logic [7:0]   write_candidates;
  logic [7:0]   write_pick;
  logic         write_idle;
  logic         write_room;
  logic         write_take;
  logic         capture;
  logic [2:0]   waiting_q;
  logic         bus_err_q;
  logic [3:0]   unanswered;

  assign write_candidates = evict_pending_q & ~write_busy_q;
  assign write_pick       = round_robin(write_candidates, write_last_q);

  // One eviction at a time from grant to AXI issue, so the capture at the
  // third edge after a grant always finds the AW and W registers empty.
  assign write_idle = !(|evict_grant) && !(|grant_delay_q) && !(|grant_capture_q) && !awvalid_q && !wvalid_q;

  // Each granted eviction may fail, and the policy's queue of failed lines
  // holds four. It empties only as bus records enter the violation queue,
  // which waits on viol_ready, while axi_bready stays high, so the room is
  // kept before the grant: no grant while the evictions granted and not yet
  // answered (write_busy_q, cleared an edge after evict_done) and the lines
  // waiting reach four. The queue's count is registered here, because the
  // policy sits across the die. A line pushed at the edge that clears its
  // busy bit is counted through bus_err_q until the registered count holds
  // it, and a pop is seen an edge late, so the sum never falls below the
  // true one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= '0;
      bus_err_q <= 1'b0;
    end else begin
      waiting_q <= bus_err_waiting;
      bus_err_q <= bus_err_valid;
    end
  end

  always_comb begin
    unanswered = '0;
    for (int b = 0; b < 8; b++) begin
      unanswered = unanswered + {3'd0, write_busy_q[b]};
    end
  end

  assign write_room = ({1'b0, unanswered} + {2'd0, waiting_q} + {4'd0, bus_err_q}) < 5'd4;
  assign write_take = (|write_candidates) && write_idle && write_room;
  assign capture    = |grant_capture_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_last_q    <= 3'd7;
      evict_grant     <= '0;
      grant_delay_q   <= '0;
      grant_capture_q <= '0;
    end else begin
      if (write_take) begin
        write_last_q <= encode(write_pick);
      end
      evict_grant     <= write_pick & {8{write_take}};
      grant_delay_q   <= evict_grant;
      grant_capture_q <= grant_delay_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Eviction bus
  // ---------------------------------------------------------------------------
  logic [32:0]  or_line;
  logic [127:0] or_data;

  always_comb begin
    or_line = '0;
    or_data = '0;
    for (int b = 0; b < 8; b++) begin
      or_line = or_line | evict_line[36*b+3 +: 33];
      or_data = or_data | evict_data[128*b +: 128];
    end
  end

  // ---------------------------------------------------------------------------
  // Write address and data channels
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awvalid_q <= 1'b0;
      wvalid_q  <= 1'b0;
    end else if (capture) begin
      awvalid_q <= 1'b1;
      wvalid_q  <= 1'b1;
    end else begin
      if (axi_awready) begin
        awvalid_q <= 1'b0;
      end
      if (axi_wready) begin
        wvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      aw_line_q <= or_line;
      aw_bank_q <= encode(grant_capture_q);
      w_data_q  <= or_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Write response channel
  // ---------------------------------------------------------------------------
  // The response is registered first because the line lookup by ID would not
  // fit behind the input budget.
  logic        b_valid_q;
  logic [2:0]  b_id_q;
  logic        b_error_q;
  logic [32:0] write_line_q [8];
  logic [7:0]  b_bank;
  logic        b_expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
    end else begin
      b_valid_q <= axi_bvalid;
    end
  end

  always_ff @(posedge clk) begin
    b_id_q    <= axi_bid;
    b_error_q <= axi_bresp[1];
  end

  assign b_bank     = 8'b1 << b_id_q;
  assign b_expected = b_valid_q && write_wait_q[b_id_q];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (capture && grant_capture_q[b]) begin
        write_line_q[b] <= or_line;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_done    <= '0;
      evict_error   <= '0;
      bus_err_valid <= 1'b0;
      write_wait_q  <= '0;
      write_busy_q  <= '0;
    end else begin
      evict_done    <= b_bank & {8{b_expected}};
      evict_error   <= b_bank & {8{b_expected && b_error_q}};
      bus_err_valid <= b_expected && b_error_q;
      write_wait_q  <= (write_wait_q | (grant_capture_q & {8{capture}})) & ~(b_bank & {8{b_expected}});
      write_busy_q  <= (write_busy_q | (write_pick & {8{write_take}})) & ~evict_done;
    end
  end

  always_ff @(posedge clk) begin
    if (b_expected && b_error_q) begin
      bus_err_line <= {write_line_q[b_id_q], b_id_q};
    end
  end

  // ---------------------------------------------------------------------------
  // AXI outputs
  // ---------------------------------------------------------------------------
  // Valids and readies drop as soon as rst_n falls, ahead of the synchronous
  // clear, because the interconnect port is reset with the same pin.
  assign axi_arvalid = arvalid_q && rst_sync_n;
  assign axi_awvalid = awvalid_q && rst_sync_n;
  assign axi_wvalid  = wvalid_q && rst_sync_n;
  assign axi_rready  = rst_sync_n;
  assign axi_bready  = rst_sync_n;

  assign axi_arid    = ar_bank_q;
  assign axi_araddr  = {ar_line_q, ar_bank_q, 4'b0000};
  assign axi_arlen   = 8'd0;
  assign axi_arsize  = 3'd4;
  assign axi_arburst = 2'b01;

  assign axi_awid    = aw_bank_q;
  assign axi_awaddr  = {aw_line_q, aw_bank_q, 4'b0000};
  assign axi_awlen   = 8'd0;
  assign axi_awsize  = 3'd4;
  assign axi_awburst = 2'b01;

  assign axi_wdata   = w_data_q;
  assign axi_wstrb   = '1;
  assign axi_wlast   = axi_wvalid;

  // ---------------------------------------------------------------------------
  // Unused inputs
  // ---------------------------------------------------------------------------
  // Only bit 1 of a response marks an error
  logic unused_resp;

  assign unused_resp = axi_rresp[0] ^ axi_bresp[0];

  // ---------------------------------------------------------------------------
  // Protocol checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!axi_rvalid || read_wait_q[axi_rid]);
      assert (!axi_rvalid || axi_rlast);
      assert (!b_valid_q || write_wait_q[b_id_q]);
      assert (!read_take || !(|(read_pick & write_busy_q)));
    end
  end

endmodule
