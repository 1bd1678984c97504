// =============================================================================
// mtu_tb_l2.sv
// L2 model answering the AXI4 manager port
// =============================================================================

module mtu_tb_l2 (
  input  logic            clk,
  input  logic            rst_n,
  input  int              ready_percent,
  input  int              latency_min,
  input  int              latency_max,
  input  int              read_offset,
  input  logic            hold_wready,
  input  longint unsigned seed,

  input  logic            axi_awvalid,
  output logic            axi_awready,
  input  logic [2:0]      axi_awid,
  input  logic [39:0]     axi_awaddr,
  input  logic [7:0]      axi_awlen,
  input  logic [2:0]      axi_awsize,
  input  logic [1:0]      axi_awburst,
  input  logic            axi_wvalid,
  output logic            axi_wready,
  input  logic [127:0]    axi_wdata,
  input  logic [15:0]     axi_wstrb,
  input  logic            axi_wlast,
  output logic            axi_bvalid,
  input  logic            axi_bready,
  output logic [2:0]      axi_bid,
  output logic [1:0]      axi_bresp,
  input  logic            axi_arvalid,
  output logic            axi_arready,
  input  logic [2:0]      axi_arid,
  input  logic [39:0]     axi_araddr,
  input  logic [7:0]      axi_arlen,
  input  logic [2:0]      axi_arsize,
  input  logic [1:0]      axi_arburst,
  output logic            axi_rvalid,
  input  logic            axi_rready,
  output logic [2:0]      axi_rid,
  output logic [127:0]    axi_rdata,
  output logic [1:0]      axi_rresp,
  output logic            axi_rlast,

  output logic            busy,
  output int              reads,
  output int              writes,
  output int              write_errors,
  output int              reads_outstanding,
  output int              writes_owed,
  output int              errors
);
  import mtu_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  longint unsigned state;
  longint          cycle;

  // Reads take the data at AR and writes land at B, so a read issued before the
  // B of a write to its line returns the old line
  bit        read_pending [8];
  bit [35:0] read_line    [8];
  bit [127:0] read_data   [8];
  longint    read_due     [8];

  bit        write_pending[8];
  bit [35:0] write_line   [8];
  bit        b_ready      [8];
  bit [127:0] b_data      [8];
  bit [1:0]  b_resp       [8];
  longint    b_due        [8];
  bit [2:0]  aw_id_q[$];
  bit [35:0] aw_line_q[$];
  bit [127:0] w_data_q[$];

  // Payload held by the manager while its valid waits for ready
  bit        ar_waiting, aw_waiting, w_waiting;
  bit [55:0] ar_held, aw_held;
  bit [144:0] w_held;

  function automatic longint unsigned next_random();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int pick(int range);
    return int'(next_random() % longint'(range));
  endfunction

  function automatic int latency();
    if (latency_max <= latency_min) return latency_min;
    return latency_min + pick(latency_max - latency_min + 1);
  endfunction

  function automatic bit [1:0] error_code();
    return pick(2) == 0 ? 2'b10 : 2'b11;
  endfunction

  task automatic fail(string text);
    errors++;
    $display("ERROR %0t l2: %s", $time, text);
  endtask

  bit verbose;

  initial begin
    verbose = $test$plusargs("verbose");
    state = seed * 64'hD1B5_4A32_D192_ED03 + 64'h1234_5678_9ABC_DEF1;
    errors = 0;
    cycle = 0;
  end

  // ---------------------------------------------------------------------------
  // Port
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Port reset with rst_n
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        read_pending[i]  = 1'b0;
        write_pending[i] = 1'b0;
        b_ready[i]       = 1'b0;
      end
      aw_id_q.delete();
      aw_line_q.delete();
      w_data_q.delete();
      ar_waiting  = 1'b0;
      aw_waiting  = 1'b0;
      w_waiting   = 1'b0;
      reads        = 0;
      writes       = 0;
      write_errors = 0;
      axi_arready <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_rvalid  <= 1'b0;
      axi_bvalid  <= 1'b0;
    end else begin

      // Stable payload while waiting
      if (ar_waiting && (!axi_arvalid || {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst} != ar_held))
        fail($sformatf("AR valid or payload changed before ready: held %014h, now valid %b %014h",
                       ar_held, axi_arvalid, {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst}));
      if (aw_waiting && (!axi_awvalid || {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst} != aw_held))
        fail("AW valid or payload changed before ready");
      if (w_waiting && (!axi_wvalid || {axi_wdata, axi_wstrb, axi_wlast} != w_held))
        fail("W valid or payload changed before ready");
      ar_waiting = axi_arvalid && !axi_arready;
      aw_waiting = axi_awvalid && !axi_awready;
      w_waiting  = axi_wvalid && !axi_wready;
      ar_held = {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst};
      aw_held = {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst};
      w_held  = {axi_wdata, axi_wstrb, axi_wlast};

      // Read address
      if (axi_arvalid && axi_arready) begin
        reads++;
        if (axi_arlen != 8'd0 || axi_arsize != 3'd4 || axi_arburst != 2'b01)
          fail($sformatf("AR len %0d size %0d burst %0d", axi_arlen, axi_arsize, axi_arburst));
        if (axi_araddr[3:0] != 4'd0 || axi_araddr[6:4] != axi_arid)
          fail($sformatf("AR address %010h with id %0d", axi_araddr, axi_arid));
        if (read_pending[axi_arid])
          fail($sformatf("second read outstanding on id %0d", axi_arid));
        if (verbose) $display("l2 %0d: AR id %0d line %09h", cycle, axi_arid, axi_araddr[39:4]);
        read_pending[axi_arid] = 1'b1;
        read_line[axi_arid]    = axi_araddr[39:4];
        read_data[axi_arid]    = l2_line(axi_araddr[39:4]);
        read_due[axi_arid]     = cycle + longint'(latency() + read_offset);
      end

      // Write address and data
      if (axi_awvalid && axi_awready) begin
        writes++;
        if (axi_awlen != 8'd0 || axi_awsize != 3'd4 || axi_awburst != 2'b01)
          fail($sformatf("AW len %0d size %0d burst %0d", axi_awlen, axi_awsize, axi_awburst));
        if (axi_awaddr[3:0] != 4'd0 || axi_awaddr[6:4] != axi_awid)
          fail($sformatf("AW address %010h with id %0d", axi_awaddr, axi_awid));
        if (write_pending[axi_awid])
          fail($sformatf("second write outstanding on id %0d", axi_awid));
        if (verbose) $display("l2 %0d: AW id %0d line %09h", cycle, axi_awid, axi_awaddr[39:4]);
        write_pending[axi_awid] = 1'b1;
        write_line[axi_awid]    = axi_awaddr[39:4];
        aw_id_q.push_back(axi_awid);
        aw_line_q.push_back(axi_awaddr[39:4]);
      end
      if (axi_wvalid && axi_wready) begin
        if (axi_wstrb != 16'hFFFF || !axi_wlast)
          fail($sformatf("W strobe %04h last %b", axi_wstrb, axi_wlast));
        w_data_q.push_back(axi_wdata);
      end
      if (w_data_q.size() > aw_id_q.size() + 1)
        fail("W beats run ahead of AW");

      // Pair AW with W in order
      while (aw_id_q.size() > 0 && w_data_q.size() > 0) begin
        bit [2:0]   id;
        bit [35:0]  line;
        bit [127:0] data;
        id   = aw_id_q.pop_front();
        line = aw_line_q.pop_front();
        data = w_data_q.pop_front();
        b_data[id] = data;
        if (write_error_line(line)) begin
          b_resp[id] = error_code();
          write_errors++;
        end else begin
          b_resp[id] = 2'b00;
        end
        b_ready[id] = 1'b1;
        b_due[id]   = cycle + longint'(latency());
      end

      // Read response
      if (axi_rvalid && axi_rready) begin
        if (verbose) $display("l2 %0d: R id %0d resp %0d", cycle, axi_rid, axi_rresp);
        read_pending[axi_rid] = 1'b0;
        axi_rvalid <= 1'b0;
      end
      if (!axi_rvalid || axi_rready) begin
        int candidates[$];
        candidates.delete();
        for (int i = 0; i < 8; i++)
          if (read_pending[i] && read_due[i] <= cycle && !(axi_rvalid && axi_rid == 3'(i))) candidates.push_back(i);
        if (candidates.size() > 0) begin
          int id;
          id = candidates[pick(candidates.size())];
          if (verbose) $display("l2 %0d: R id %0d presented", cycle, id);
          axi_rvalid <= 1'b1;
          axi_rid    <= 3'(id);
          if (read_error_line(read_line[id])) begin
            axi_rresp <= error_code();
            axi_rdata <= {next_random(), next_random()};
          end else begin
            axi_rresp <= 2'b00;
            axi_rdata <= read_data[id];
          end
          read_due[id] = 64'h7FFF_FFFF_FFFF_FFFF;
        end
      end

      // Write response
      if (axi_bvalid && axi_bready) begin
        if (verbose) $display("l2 %0d: B id %0d resp %0d", cycle, axi_bid, axi_bresp);
        write_pending[axi_bid] = 1'b0;
        if (axi_bresp[1]) l2_evict_errors.push_back(write_line[axi_bid]);
        else l2_mem[longint'(write_line[axi_bid])] = b_data[axi_bid];
        axi_bvalid <= 1'b0;
      end
      if (!axi_bvalid || axi_bready) begin
        int candidates[$];
        candidates.delete();
        for (int i = 0; i < 8; i++)
          if (b_ready[i] && b_due[i] <= cycle) candidates.push_back(i);
        if (candidates.size() > 0) begin
          int id;
          id = candidates[pick(candidates.size())];
          axi_bvalid <= 1'b1;
          axi_bid    <= 3'(id);
          axi_bresp  <= b_resp[id];
          b_ready[id] = 1'b0;
        end
      end

      // Ready for the next cycle
      axi_arready <= pick(100) < ready_percent;
      axi_awready <= pick(100) < ready_percent;
      axi_wready  <= !hold_wready && pick(100) < ready_percent;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  assign axi_rlast = 1'b1;

  always @(negedge clk) begin
    int count_reads;
    int count_writes;
    count_reads = 0;
    count_writes = 0;
    for (int i = 0; i < 8; i++) begin
      if (read_pending[i]) count_reads++;
      if (write_pending[i]) count_writes++;
    end
    reads_outstanding <= count_reads;
    writes_owed       <= aw_id_q.size() - w_data_q.size();
    busy              <= count_reads != 0 || count_writes != 0 || axi_arvalid || axi_awvalid
                         || axi_wvalid || axi_rvalid || axi_bvalid;
  end

endmodule
