// =============================================================================
// mtu_tb.sv
// Self-checking testbench of mtu_top
// =============================================================================

`timescale 1ns/1ps

module mtu_tb;
  import mtu_tb_pkg::*;

  // ===========================================================================
  // Clocks and run selection
  // ===========================================================================

  real   period_ns;
  bit    verbose;
  string test_name;
  int    seed;

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    rng_seed(longint'(seed));
  end

  initial begin
    #0.1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // A ring period 0.3% off 10 ns makes the phase against clk drift through every value
  initial begin
    #3.3;
    forever #5.015 ring_clk = ~ring_clk;
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  logic         rst_n      = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         trace_valid = 1'b0;
  logic         trace_ready;
  logic [383:0] trace_data = '0;
  logic         viol_valid;
  logic         viol_ready = 1'b0;
  logic [63:0]  viol_data;

  logic         axi_awvalid, axi_awready;
  logic [2:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid, axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid, axi_bready;
  logic [2:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid, axi_arready;
  logic [2:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid, axi_rready;
  logic [2:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;

  logic         scan_en   = 1'b0;
  logic         scan_mode = 1'b0;
  logic [43:0]  scan_in   = '0;
  logic [43:0]  scan_out;

  // Both resets fall before the first clock edge. Held low from time 0 they
  // would have no falling edge, and the reset synchronizers would keep their
  // start state until the first clock edge.
  initial begin
    #0.05;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
  end

  mtu_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .trace_valid    (trace_valid),
    .trace_ready    (trace_ready),
    .trace_data     (trace_data),
    .viol_valid     (viol_valid),
    .viol_ready     (viol_ready),
    .viol_data      (viol_data),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // L2 and ring
  // ===========================================================================

  int     l2_ready_percent = 100;
  int     l2_latency_min   = 8;
  int     l2_latency_max   = 16;
  int     l2_read_offset   = 0;
  logic   l2_hold_wready   = 1'b0;
  logic   l2_busy;
  int     l2_reads, l2_writes, l2_write_errors, l2_reads_outstanding, l2_writes_owed, l2_errors;

  mtu_tb_l2 u_l2 (
    .clk               (clk),
    .rst_n             (rst_n),
    .ready_percent     (l2_ready_percent),
    .latency_min       (l2_latency_min),
    .latency_max       (l2_latency_max),
    .read_offset       (l2_read_offset),
    .hold_wready       (l2_hold_wready),
    .seed              (longint'(seed)),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awid          (axi_awid),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_awsize        (axi_awsize),
    .axi_awburst       (axi_awburst),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bid           (axi_bid),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .busy              (l2_busy),
    .reads             (l2_reads),
    .writes            (l2_writes),
    .write_errors      (l2_write_errors),
    .reads_outstanding (l2_reads_outstanding),
    .writes_owed       (l2_writes_owed),
    .errors            (l2_errors)
  );

  mtu_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rst_n          (rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ===========================================================================
  // Scoreboard state
  // ===========================================================================

  class bundle_info;
    longint    accept_cycle;
    int        number;
    bit [7:0]  banks;
    bit [7:0]  store_banks;
    bit        conflict;
  endclass

  typedef struct packed {
    longint       cycle;
    bit [383:0]   data;
  } pending_t;

  mtu_tb_model  model;
  pending_t     pending_q[$];
  bit [63:0]    expect_q[$];
  bundle_info   expect_info_q[$];
  bit           expect_first_q[$];
  bundle_info   history[$];
  bit [63:0]    bus_expected[$];
  bit [63:0]    bus_optional[$];

  config_t      next_config;
  bit           switch_pending;
  longint       switch_deadline;
  bit           live_invalid;
  int           applies_seen;

  bit [383:0]   trace_q[$];
  int           trace_gap_percent  = 0;
  int           viol_ready_percent = 100;

  longint       cycle;
  longint       release_cycle;
  longint       last_axi_busy;
  longint       last_ready_low;
  longint       last_port_idle;
  longint       last_activity;
  int           viol_history[1024];
  longint       first_ready_cycle;
  bit           ready_seen;
  bit           in_reset;
  int           errors;
  int           bundles_accepted;
  int           bundles_evaluated;
  int           records_since_reset;
  int           bus_records_since_reset;
  bit [35:0]    evict_error_order[$];
  bit [35:0]    evict_record_order[$];
  int           reset_edge_handshakes;
  int           records_total;
  int           qualified;
  int           worst_latency;
  longint       accept_cycle_q[$];
  int           accept_ops_q[$];
  bit [19:0]    next_id;
  bit [35:0]    read_lines[$];
  bit [35:0]    write_lines[$];

  // ===========================================================================
  // Bench sequences
  // ===========================================================================

  localparam int WATCHDOG_CYCLES = 300000;

  localparam bit [47:0] BASE0 = 48'h0000_1000_0000;
  localparam bit [47:0] BASE1 = 48'h0000_2000_0000;
  localparam bit [47:0] BASE2 = 48'h0000_3000_0000;
  localparam bit [47:0] BASE3 = 48'h0000_3800_0000;
  localparam bit [47:0] OUTSIDE = 48'h0000_0800_0000;

  localparam bit [3:0] CL_QUIET       = 4'd0;
  localparam bit [3:0] CL_REPORT      = 4'd1;
  localparam bit [3:0] CL_STORE_1     = 4'd2;
  localparam bit [3:0] CL_STORE_6     = 4'd3;
  localparam bit [3:0] CL_STORE_A     = 4'd4;
  localparam bit [3:0] CL_STORE_C     = 4'd5;
  localparam bit [3:0] CL_STORE_COPY  = 4'd6;
  localparam bit [3:0] CL_LOAD_REPORT = 4'd7;
  localparam bit [3:0] CL_LOAD_CHECK  = 4'd8;
  localparam bit [3:0] CL_ALU_SET9    = 4'd9;
  localparam bit [3:0] CL_ALU_REPORT  = 4'd10;

  // Sequences and checks sit in a class because Verilator inlines module tasks
  // at every call, which made the build take several minutes.
  class mtu_tb_bench;

    // =========================================================================
    // Reporting
    // =========================================================================

    function automatic void fail(string text);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    function automatic void note(string text);
      $display("NOTE  cycle %0d: %s", cycle, text);
    endfunction

    task automatic finish_run();
      int total;
      total = errors + u_l2.errors + u_ring.errors;
      if (qualified > 0) $display("FIGURE hit_latency %0d", worst_latency);
      $display("run %s: %0d bundles, %0d records, %0d qualifying hit bundles, %0d cycles",
               test_name, bundles_accepted, records_total, qualified, cycle);
      if (total != 0) begin
        $display("BENCH FAIL");
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    endtask

    // =========================================================================
    // Bundle evaluation
    // =========================================================================

    function automatic void evaluate_next(bit observed_valid, bit [63:0] observed);
      pending_t      item;
      mtu_tb_outcome out;
      mtu_tb_outcome alternative;
      bundle_info    info;
      bit            take_alternative;

      item = pending_q.pop_front();
      if (live_invalid) fail($sformatf("bundle accepted at cycle %0d before the live set was loaded", item.cycle));
      if (switch_pending && item.cycle >= switch_deadline) begin
        model.live = next_config;
        switch_pending = 1'b0;
      end
      out = model.evaluate(model.live, item.data);

      // Either set may be live around an apply, but never a mix
      if (switch_pending) begin
        alternative = model.evaluate(next_config, item.data);
        if (!out.same_as(alternative)) begin
          take_alternative = 1'b0;
          if (observed_valid) begin
            if (out.records.size() > 0 && out.records[0] == observed) take_alternative = 1'b0;
            else if (alternative.records.size() > 0 && alternative.records[0] == observed) take_alternative = 1'b1;
            else if (out.records.size() == 0) take_alternative = 1'b0;
            else if (alternative.records.size() == 0) take_alternative = 1'b1;
          end
          if (take_alternative) begin
            note($sformatf("new configuration live from the bundle accepted at cycle %0d", item.cycle));
            model.live = next_config;
            switch_pending = 1'b0;
            out = alternative;
          end
        end
      end
      model.commit(out);
      bundles_evaluated++;
      if (verbose) begin
        for (int i = 0; i < 4; i++) begin
          slot_t v;
          bit [40:0] nibble;
          bit pair;
          v = slot_t'(item.data[96*i +: 96]);
          if (v.valid) begin
            if (!translate(model.live, v.addr, v.size, nibble, pair)) nibble = '1;
            $display("model: bundle at %0d slot %0d id %05h kind %0d class %0d rd %0d rs1 %0d rs2 %0d size %0d addr %012h nibble %011h%s",
                     item.cycle, i, v.id, v.kind, v.cls, v.rd, v.rs1, v.rs2, v.size, v.addr, nibble, pair ? " pair" : "");
          end
        end
        foreach (out.nibble_index[i])
          $display("model: bundle at %0d writes nibble %011h = %h", item.cycle, out.nibble_index[i], out.nibble_value[i]);
        foreach (out.reg_index[i])
          $display("model: bundle at %0d writes r%0d = %h", item.cycle, out.reg_index[i], out.reg_value[i]);
      end

      info = new;
      info.accept_cycle = item.cycle;
      info.number       = bundles_evaluated;
      info.banks        = out.banks;
      info.store_banks  = out.store_banks;
      info.conflict     = out.bank_conflict;
      history.push_back(info);
      if (history.size() > 96) void'(history.pop_front());

      foreach (out.records[i]) begin
        expect_q.push_back(out.records[i]);
        expect_info_q.push_back(info);
        expect_first_q.push_back(i == 0);
      end
      foreach (out.bus_expected[i]) bus_expected.push_back(out.bus_expected[i]);
      foreach (out.bus_optional[i]) bus_optional.push_back(out.bus_optional[i]);
    endfunction

    // =========================================================================
    // Hit latency
    // =========================================================================

    // A bundle is judged only when nothing outside the bank pipeline can explain a late record
    function automatic void judge_latency(bundle_info info);
      int  latency;
      bit  judged;
      latency = int'(cycle - info.accept_cycle - 1);
      judged  = info.banks != 0;
      if (latency < 8 && info.banks != 0)
        fail($sformatf("first record of the bundle accepted at cycle %0d came after %0d cycles, before E8 could write it",
                       info.accept_cycle, latency));

      // Misses, drains to its banks, bank conflicts and a busy port all excuse a late record
      if (info.conflict) judged = 1'b0;
      if (last_axi_busy >= info.accept_cycle - 40) judged = 1'b0;
      if (last_ready_low >= info.accept_cycle + 1) judged = 1'b0;
      if (latency >= 10 && last_port_idle < info.accept_cycle + 10) judged = 1'b0;
      if (info.accept_cycle < release_cycle + 300) judged = 1'b0;
      foreach (history[i]) begin
        if (history[i].number < info.number && history[i].accept_cycle >= info.accept_cycle - 40
            && (history[i].store_banks & info.banks) != 0) judged = 1'b0;
        if (history[i].number < info.number && history[i].accept_cycle >= info.accept_cycle - 12
            && history[i].conflict) judged = 1'b0;
      end
      if (!judged) return;
      qualified++;
      if (latency > worst_latency) worst_latency = latency;
      if (latency > 9)
        fail($sformatf("hit bundle accepted at cycle %0d gave its first record after %0d cycles", info.accept_cycle, latency));
    endfunction

    // =========================================================================
    // Records
    // =========================================================================

    function automatic void check_record(bit [63:0] record);
      bit [63:0]  expected;
      bundle_info info;
      bit         first;
      bit         found;

      records_total++;
      if (verbose) $display("port: record %s", record_text(record));
      if (record[63]) begin
        bus_records_since_reset++;
        if (!record[62]) evict_record_order.push_back(record[35:0]);
        if (expect_q.size() != 0)
          fail($sformatf("bus record %s between records of one bundle", record_text(record)));
        found = 1'b0;
        for (int i = 0; i < bus_expected.size(); i++) begin
          if (bus_expected[i] == record) begin
            bus_expected.delete(i);
            found = 1'b1;
            break;
          end
        end
        if (!found) begin
          for (int i = 0; i < bus_optional.size(); i++) begin
            if (bus_optional[i] == record) begin
              bus_optional.delete(i);
              found = 1'b1;
              break;
            end
          end
        end
        if (!found) fail($sformatf("unexpected bus record %s", record_text(record)));
        if (record[62]) model.forget_line(record[35:0]);
        return;
      end

      records_since_reset++;
      while (expect_q.size() == 0) begin
        if (pending_q.size() == 0) begin
          fail($sformatf("record %s with no bundle to explain it", record_text(record)));
          return;
        end
        evaluate_next(1'b1, record);
      end
      expected = expect_q.pop_front();
      info     = expect_info_q.pop_front();
      first    = expect_first_q.pop_front();
      if (expected != record)
        fail($sformatf("record mismatch for the bundle accepted at cycle %0d\n      expected %s\n      seen     %s",
                       info.accept_cycle, record_text(expected), record_text(record)));
      else if (first)
        judge_latency(info);
    endfunction

    function automatic void flush_expectations();
      while (pending_q.size() > 0) evaluate_next(1'b0, 64'h0);
      if (expect_q.size() > 0)
        fail($sformatf("%0d records never appeared, first %s of the bundle accepted at cycle %0d",
                       expect_q.size(), record_text(expect_q[0]), expect_info_q[0].accept_cycle));
      if (bus_expected.size() > 0)
        fail($sformatf("%0d bus records never appeared, first %s", bus_expected.size(), record_text(bus_expected[0])));
      expect_q.delete();
      expect_info_q.delete();
      expect_first_q.delete();
      bus_expected.delete();
    endfunction

    function automatic void accept_bundle(bit [383:0] data);
      slot_t s;
      int    operations;
      if (cycle - release_cycle < 256) fail($sformatf("bundle accepted %0d cycles after rst_n, inside the bank walk", cycle - release_cycle));
      pending_q.push_back({cycle, data});
      if (verbose) $display("port: bundle accepted at cycle %0d, first id %05h", cycle, data[95:76]);
      bundles_accepted++;
      operations = 0;
      for (int i = 0; i < 4; i++) begin
        s = slot_t'(data[96*i +: 96]);
        if (s.valid && (s.kind == KIND_LOAD || s.kind == KIND_STORE)) operations++;
      end
      accept_cycle_q.push_back(cycle);
      accept_ops_q.push_back(operations);
    endfunction

    // =========================================================================
    // Ring transactions
    // =========================================================================


    function automatic bit [47:0] frame(bit [3:0] hop, bit write, bit [9:0] address, bit [31:0] data);
      return {hop, write, 1'b0, address, data};
    endfunction

    task automatic exchange(input bit [47:0] frames[$], output bit [47:0] outputs[$], output bit dropped[$]);
      int first;
      first = u_ring.results;
      outputs.delete();
      dropped.delete();
      u_ring.result_q.delete();
      u_ring.dropped_q.delete();
      foreach (frames[i]) u_ring.send_q.push_back(frames[i]);
      while (u_ring.results - first < frames.size()) @(posedge ring_clk);
      outputs = u_ring.result_q;
      dropped = u_ring.dropped_q;
    endtask

    // Writes repeat until taken, because a transfer in flight turns them away
    task automatic write_reg(bit [9:0] address, bit [31:0] data);
      bit [47:0] frames[$];
      bit [47:0] outputs[$];
      bit        dropped[$];
      int        tries;
      tries = 0;
      forever begin
        frames.delete();
        frames.push_back(frame(4'd0, 1'b1, address, data));
        exchange(frames, outputs, dropped);
        if (!dropped[0] && !outputs[0][FRAME_NT]) break;
        tries++;
        if (tries > 2000) begin
          fail($sformatf("ring: write of register %03h never taken", address));
          break;
        end
      end
    endtask

    task automatic read_reg(bit [9:0] address, output bit [31:0] data);
      bit [47:0] frames[$];
      bit [47:0] outputs[$];
      bit        dropped[$];
      int        tries;
      tries = 0;
      forever begin
        frames.delete();
        frames.push_back(frame(4'd0, 1'b0, address, 32'h0));
        exchange(frames, outputs, dropped);
        data = outputs[0][31:0];
        if (!dropped[0] && !outputs[0][FRAME_NT]) break;
        tries++;
        if (tries > 2000) begin
          fail($sformatf("ring: read of register %03h never taken", address));
          break;
        end
      end
    endtask

    task automatic write_config(config_t cfg);
      bit [47:0] frames[$];
      bit [47:0] outputs[$];
      bit        dropped[$];
      bit [31:0] values[64];
      values = '{default: 32'h0};
      for (int c = 0; c < 16; c++) values[c] = cfg.rule[c];
      for (int r = 0; r < 4; r++) begin
        values[16 + 8*r + 0] = cfg.region[r].base[38:7];
        values[16 + 8*r + 1] = {23'd0, cfg.region[r].base[47:39]};
        values[16 + 8*r + 2] = cfg.region[r].limit[38:7];
        values[16 + 8*r + 3] = {23'd0, cfg.region[r].limit[47:39]};
        values[16 + 8*r + 4] = cfg.region[r].offset[36:5];
        values[16 + 8*r + 5] = {28'd0, cfg.region[r].offset[40:37]};
        values[16 + 8*r + 6] = {23'd0, cfg.region[r].shift, 3'd0, cfg.region[r].enable};
      end

      // Back-to-back frames, then any that were turned away one at a time
      for (int a = 0; a < 48; a++)
        if (is_shadow(10'(a))) frames.push_back(frame(4'd0, 1'b1, 10'(a), values[a]));
      exchange(frames, outputs, dropped);
      foreach (frames[i])
        if (dropped[i] || outputs[i][FRAME_NT]) write_reg(frames[i][41:32], frames[i][31:0]);
    endtask

    // =========================================================================
    // Stimulus helpers
    // =========================================================================

    function automatic config_t standard_config();
      config_t cfg;
      cfg = '0;
      cfg.rule[0]  = rule_word(4'h0, 4'h0, 4'h0, 2'd0, 4'h0, 4'h0, 1'b0);
      cfg.rule[1]  = rule_word(4'h0, 4'h0, 4'h0, 2'd1, 4'h0, 4'h0, 1'b1);
      cfg.rule[2]  = rule_word(4'h0, 4'h0, 4'h0, 2'd3, 4'h1, 4'h0, 1'b0);
      cfg.rule[3]  = rule_word(4'h0, 4'h0, 4'h0, 2'd3, 4'h6, 4'h0, 1'b0);
      cfg.rule[4]  = rule_word(4'h0, 4'h0, 4'h0, 2'd3, 4'hA, 4'h0, 1'b0);
      cfg.rule[5]  = rule_word(4'h0, 4'h0, 4'h0, 2'd3, 4'hC, 4'h0, 1'b0);
      cfg.rule[6]  = rule_word(4'h0, 4'h0, 4'h0, 2'd2, 4'h0, 4'h0, 1'b0);
      cfg.rule[7]  = rule_word(4'h0, 4'h0, 4'h0, 2'd2, 4'h0, 4'h0, 1'b1);
      cfg.rule[8]  = rule_word(4'h0, 4'h0, 4'hF, 2'd2, 4'h0, 4'h0, 1'b0);
      cfg.rule[9]  = rule_word(4'h0, 4'h0, 4'h0, 2'd3, 4'h9, 4'h0, 1'b0);
      cfg.rule[10] = rule_word(4'h0, 4'h0, 4'h0, 2'd1, 4'h0, 4'h0, 1'b1);
      cfg.rule[11] = rule_word(4'h3, 4'h3, 4'h0, 2'd0, 4'h0, 4'h0, 1'b0);
      cfg.rule[12] = rule_word(4'h8, 4'h0, 4'h0, 2'd1, 4'h2, 4'h1, 1'b0);
      cfg.rule[13] = rule_word(4'h0, 4'h0, 4'h4, 2'd2, 4'h0, 4'hC, 1'b1);
      cfg.rule[14] = rule_word(4'h0, 4'h5, 4'h0, 2'd3, 4'h0, 4'h0, 1'b1);
      cfg.rule[15] = rule_word(4'hF, 4'hF, 4'hF, 2'd3, 4'hF, 4'hF, 1'b1);
      cfg.region[0] = '{enable: 1'b1, shift: 5'd2, offset: 41'h000_4000_0000, limit: BASE0 + 48'h400_0000, base: BASE0};
      cfg.region[1] = '{enable: 1'b1, shift: 5'd4, offset: 41'h000_8000_0000, limit: BASE1 + 48'h400_0000, base: BASE1};
      cfg.region[2] = '{enable: 1'b1, shift: 5'd2, offset: 41'h140_0000_0000, limit: BASE2 + 48'h100_0000, base: BASE2};
      cfg.region[3] = '{enable: 1'b1, shift: 5'd2, offset: 41'h160_0000_0000, limit: BASE3 + 48'h100_0000, base: BASE3};
      return cfg;
    endfunction

    // Shift-2 regions: bank in bits 9:7, set in bits 17:10, tag from bit 18
    function automatic bit [47:0] address(bit [47:0] base, int tag, int set, int bank, int word);
      return base + (48'(tag) << 18) + (48'(set) << 10) + (48'(bank) << 7) + (48'(word) << 2);
    endfunction

    function automatic bit [95:0] slot(bit [2:0] kind, bit [3:0] cls, bit [5:0] rd, bit [5:0] rs1,
                                       bit [5:0] rs2, bit [1:0] size, bit [47:0] addr);
      slot_t s;
      s.valid = 1'b1;
      s.kind  = kind;
      s.cls   = cls;
      s.rd    = rd;
      s.rs1   = rs1;
      s.rs2   = rs2;
      s.size  = size;
      s.addr  = addr;
      s.id    = next_id;
      next_id = next_id + 20'd1;
      return 96'(s);
    endfunction

    function automatic bit [95:0] load(bit [3:0] cls, bit [5:0] rd, bit [47:0] addr);
      return slot(KIND_LOAD, cls, rd, 6'(urand(64)), 6'(urand(64)), 2'd2, addr);
    endfunction

    function automatic bit [95:0] store(bit [3:0] cls, bit [5:0] rs2, bit [47:0] addr);
      return slot(KIND_STORE, cls, 6'(urand(64)), 6'(urand(64)), rs2, 2'd2, addr);
    endfunction

    function automatic bit [95:0] alu(bit [3:0] cls, bit [5:0] rd, bit [5:0] rs1, bit [5:0] rs2);
      return slot(KIND_ALU, cls, rd, rs1, rs2, 2'(urand(4)), 48'(rng64()));
    endfunction

    function automatic void push(bit [95:0] s0, bit [95:0] s1 = '0, bit [95:0] s2 = '0, bit [95:0] s3 = '0);
      trace_q.push_back({s3, s2, s1, s0});
    endfunction

    task automatic cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic wait_accepted(int limit = 20000);
      longint last_progress;
      int     count;
      last_progress = cycle;
      count = bundles_accepted;
      while (trace_q.size() > 0) begin
        @(posedge clk);
        if (bundles_accepted != count) begin
          count = bundles_accepted;
          last_progress = cycle;
        end
        if (cycle - last_progress > limit) begin
          fail($sformatf("%0d bundles waiting, none accepted for %0d cycles", trace_q.size(), limit));
          finish_run();
        end
      end
      @(posedge clk);
    endtask

    task automatic quiesce(int limit = 30000);
      longint start;
      wait_accepted();
      start = cycle;
      while (cycle - last_activity < 120 || l2_busy || viol_valid) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("no quiet period: %0d bundles pending, %0d records expected", pending_q.size(), expect_q.size()));
          finish_run();
        end
      end
      flush_expectations();
    endtask

    task automatic wait_trace_ready(int limit = 5000);
      longint start;
      start = cycle;
      while (!trace_ready) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          fail("trace_ready never rose");
          finish_run();
        end
      end
    endtask

    // Minimum lengths: 8 rising clk edges with rst_n low, 4 rising ring_clk edges with ring_rst_n low
    task automatic pulse_rst_n(int length = 8);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (length) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
    endtask

    task automatic pulse_ring_rst_n(int length = 4);
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      repeat (length) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
    endtask

    task automatic reset_both();
      fork
        pulse_rst_n(8);
        pulse_ring_rst_n(4);
      join
    endtask

    task automatic apply_and_wait();
      write_reg(REG_APPLY, 32'h1);
      wait_apply_done();
    endtask

    // Bundles accepted after the transfer has finished use the new set
    task automatic wait_apply_done();
      bit [31:0] flags;
      int        polls;
      polls = 0;
      do begin
        read_reg(REG_FLAGS, flags);
        polls++;
        if (polls > 200) begin
          fail("apply never completed");
          finish_run();
        end
      end while (flags[0]);
      if (flags[1]) fail("shadow_dirty still set after an apply");
      if (switch_pending) begin
        switch_deadline = cycle;
        if (pending_q.size() == 0) begin
          model.live = next_config;
          switch_pending = 1'b0;
        end
      end
    endtask

    task automatic configure(config_t cfg);
      write_config(cfg);
      apply_and_wait();
    endtask

    task automatic start(config_t cfg);
      trace_q.delete();
      reset_both();
      wait_trace_ready(2000);
      configure(cfg);
      wait_trace_ready(2000);
    endtask

    task automatic check_status();
      bit [31:0] value;
      cycles(400);
      read_reg(REG_MISSES, value);
      if (value != 32'(l2_reads)) fail($sformatf("miss count %0d, the L2 saw %0d reads", value, l2_reads));
      read_reg(REG_EVICTS, value);
      if (value != 32'(l2_writes)) fail($sformatf("eviction count %0d, the L2 saw %0d writes", value, l2_writes));
      read_reg(REG_VIOLS, value);
      if (value != 32'(records_since_reset))
        fail($sformatf("violation record count %0d, %0d seen at the port", value, records_since_reset));
      read_reg(REG_BUSES, value);
      if (value != 32'(bus_records_since_reset))
        fail($sformatf("bus record count %0d, %0d seen at the port", value, bus_records_since_reset));
      read_reg(REG_HITS, value);
      if (value == 0 && bundles_accepted > 0) fail("hit count still 0 after traffic");
      read_reg(REG_FLAGS, value);
      if (value[2:0] != 3'b100) fail($sformatf("flags %03b when idle and loaded, expected 100", value[2:0]));
    endtask

    // =========================================================================
    // Replacement order
    // =========================================================================

    // Tree pseudo-LRU of every set, fed with accesses in program order, which
    // is the order each bank serves them in
    bit [35:0] plru_line [8][256][4];
    int        plru_tag  [8][256][4];
    bit        plru_valid[8][256][4];
    bit [2:0]  plru_tree [8][256];
    bit [35:0] victims[8][$];
    bit [1:0]  plru_filled[8][256];
    int        plru_fills;

    function automatic void plru_touch(int bank, int set, bit [1:0] way);
      plru_tree[bank][set][0] = !way[1];
      if (way[1]) plru_tree[bank][set][2] = !way[0];
      else plru_tree[bank][set][1] = !way[0];
    endfunction

    function automatic void plru_access(bit [47:0] addr, int tag);
      bit [35:0] line;
      bit [2:0]  tree;
      bit [1:0]  way;
      int        bank, set;
      bit        found;
      line  = line_of(addr);
      bank  = int'(line[2:0]);
      set   = int'(line[10:3]);
      found = 1'b0;
      for (int w = 0; w < 4; w++) begin
        if (!found && plru_valid[bank][set][w] && plru_line[bank][set][w] == line) begin
          way   = 2'(w);
          found = 1'b1;
        end
      end
      if (!found) begin
        tree = plru_tree[bank][set];
        way  = tree[0] ? {1'b1, tree[2]} : {1'b0, tree[1]};
        for (int w = 3; w >= 0; w--) if (!plru_valid[bank][set][w]) way = 2'(w);
        if (plru_valid[bank][set][way]) victims[bank].push_back(plru_line[bank][set][way]);
        plru_line[bank][set][way]  = line;
        plru_tag[bank][set][way]   = tag;
        plru_valid[bank][set][way] = 1'b1;
        plru_filled[bank][set]     = way;
        plru_fills++;
      end
      plru_touch(bank, set, way);
    endfunction

    function automatic bit [35:0] line_of(bit [47:0] addr);
      bit [40:0] nibble;
      bit        pair;
      if (!translate(model.live, addr, 2'd2, nibble, pair)) fail($sformatf("bench: address %012h outside every region", addr));
      return nibble[40:5];
    endfunction

    // Every set of every bank runs the same program. Four stores fill the
    // ways, then each of eight steps reads a way x, reads a way y in the
    // other half and stores a new line. The victim is then the other way of
    // x's half, which shows whether each touch set the bit of its own half
    // and left the other alone. Two last steps read a way in the half
    // opposite the latest fill before a store, so the victim depends on the
    // touch of that fill. New lines come from stores, so every victim is
    // dirty and shows on AW. Operations on one set are 512 bundles apart,
    // far more than the four cycles a touch needs before it counts.
    task automatic check_replacement();
      localparam int COMBOS = 8;
      localparam int STEPS  = 4 + 3 * COMBOS + 4;
      int        first_way [COMBOS] = '{0, 1, 2, 3, 0, 1, 2, 3};
      int        second_way[COMBOS] = '{2, 3, 1, 0, 3, 2, 0, 1};
      bit [35:0] line;
      bit [95:0] slots[8];
      int        bank;
      int        tag, way;
      int        mismatches;
      bit        is_store;

      foreach (plru_valid[b, s, w]) plru_valid[b][s][w] = 1'b0;
      foreach (plru_tree[b, s]) plru_tree[b][s] = 3'b000;
      foreach (victims[b]) victims[b].delete();
      plru_fills = 0;
      read_lines.delete();
      write_lines.delete();
      mismatches = 0;

      for (int step = 0; step < STEPS; step++) begin
        for (int set = 0; set < 256; set++) begin
          for (int b = 0; b < 8; b++) begin
            bit [47:0] addr;
            is_store = 1'b1;
            tag      = step;
            if (step >= 4 && step < 4 + 3 * COMBOS && (step - 4) % 3 != 2) begin
              way      = (step - 4) % 3 == 0 ? first_way[(step - 4) / 3] : second_way[(step - 4) / 3];
              tag      = plru_tag[b][set][way];
              is_store = 1'b0;
            end else if (step >= 4 + 3 * COMBOS && step % 2 == 0) begin
              way      = int'(plru_filled[b][set] ^ 2'b10 ^ 2'(step / 2 % 2));
              tag      = plru_tag[b][set][way];
              is_store = 1'b0;
            end
            addr = address(BASE0, 16 + tag, set, b, (set + b + step) % 32);
            slots[b] = is_store ? store(4'(CL_STORE_1 + (set + b + step) % 4), 6'd0, addr)
                                : load(CL_LOAD_REPORT, 6'(1 + b), addr);
            plru_access(addr, tag);
          end
          push(slots[0], slots[1], slots[2], slots[3]);
          push(slots[4], slots[5], slots[6], slots[7]);
        end
        wait_accepted();
      end
      quiesce();

      // One fill per new line, so no line that was read came in twice
      if (read_lines.size() != plru_fills)
        fail($sformatf("%0d fills over AXI for %0d new lines", read_lines.size(), plru_fills));

      // Evictions in the order of the reference, with the first few mismatches printed
      foreach (write_lines[i]) begin
        line = write_lines[i];
        bank = int'(line[2:0]);
        if (victims[bank].size() == 0) begin
          fail($sformatf("bank %0d wrote back line %09h beyond the expected victims", bank, line));
        end else begin
          if (line != victims[bank][0]) begin
            mismatches++;
            if (mismatches <= 8) fail($sformatf("bank %0d evicted line %09h, the pseudo-LRU victim is %09h", bank, line, victims[bank][0]));
          end
          void'(victims[bank].pop_front());
        end
      end
      if (mismatches > 8) fail($sformatf("%0d evictions in all differ from the pseudo-LRU victim", mismatches));
      foreach (victims[b])
        if (victims[b].size() != 0) fail($sformatf("bank %0d wrote back %0d lines fewer than expected", b, victims[b].size()));
    endtask

    // Write-back into the line's own way. Loads keep each bank's array port
    // busy while stores reach all four lines of one set, so the write buffer
    // holds the four lines at once. The first line stored moves on by one
    // way in each of four sets, so every buffer line carries every way.
    task automatic check_write_back_ways();
      for (int rotation = 0; rotation < 4; rotation++) begin
        int set;
        set = 120 + rotation;
        for (int b = 0; b < 8; b++)
          for (int t = 0; t < 4; t++) push(load(CL_QUIET, 6'd0, address(BASE0, t, set, b, 31)));
        quiesce();

        for (int b = 0; b < 8; b++)
          for (int k = 0; k < 16; k++) begin
            int t;
            t = (rotation + k) % 4;
            push(store(4'(CL_STORE_1 + (k + b) % 4), 6'd0, address(BASE0, t, set, b, k)),
                 load(CL_QUIET, 6'd0, address(BASE0, (t + 1) % 4, set, b, 20 + k % 8)),
                 load(CL_QUIET, 6'd0, address(BASE0, (t + 2) % 4, set, b, 20 + k % 8)));
          end
        quiesce();

        for (int b = 0; b < 8; b++)
          for (int t = 0; t < 4; t++) begin
            int k;
            k = (t - rotation + 4) % 4;
            push(load(CL_LOAD_REPORT, 6'd1, address(BASE0, t, set, b, k)),
                 load(CL_LOAD_REPORT, 6'd2, address(BASE0, t, set, b, k + 4)),
                 load(CL_LOAD_REPORT, 6'd3, address(BASE0, t, set, b, k + 8)),
                 load(CL_LOAD_REPORT, 6'd4, address(BASE0, t, set, b, k + 12)));
          end
        quiesce();
      end
    endtask

    function automatic real rate_over(int first, int last);
      int operations;
      if (last <= first) return 0.0;
      operations = 0;
      for (int i = first + 1; i <= last; i++) operations += accept_ops_q[i];
      return real'(operations) / real'(accept_cycle_q[last] - accept_cycle_q[first]);
    endfunction

    // Fill a set of lines so later traffic hits
    task automatic warm(bit [47:0] base, int sets, int first_set);
      for (int s = 0; s < sets; s++)
        for (int b = 0; b < 8; b += 2)
          push(load(CL_QUIET, 6'd0, address(base, 0, first_set + s, b, 0)),
               load(CL_QUIET, 6'd0, address(base, 0, first_set + s, b + 1, 0)));
      quiesce();
    endtask

    function automatic bit [95:0] random_memory_op(bit [47:0] base, int tags, int sets, int first_set,
                                                   int banks, int words, int store_percent);
      bit [47:0] addr;
      bit [1:0]  size;
      bit [3:0]  cls;
      size = 2'(urand(4));
      addr = address(base, urand(tags), first_set + urand(sets), urand(banks), urand(words));
      addr = addr + 48'(urand(4)) & ~((48'd1 << size) - 48'd1);
      if (chance(store_percent)) begin
        cls = 4'(CL_STORE_1 + urand(5));
        if (chance(10)) cls = 4'(11 + urand(5));
        return slot(KIND_STORE, cls, 6'(urand(64)), 6'(urand(8)), 6'(urand(8)), size, addr);
      end
      cls = chance(70) ? CL_LOAD_REPORT : CL_LOAD_CHECK;
      if (chance(10)) cls = 4'(11 + urand(5));
      return slot(KIND_LOAD, cls, 6'(urand(8)), 6'(urand(8)), 6'(urand(8)), size, addr);
    endfunction

    function automatic bit [95:0] random_other();
      int pick;
      pick = urand(10);
      if (pick < 5) return alu(chance(50) ? CL_ALU_REPORT : 4'(urand(16)), 6'(urand(8)), 6'(urand(8)), 6'(urand(8)));
      if (pick < 7) return slot(KIND_BRANCH, 4'(urand(16)), 6'(urand(64)), 6'(urand(8)), 6'(urand(8)), 2'd0, 48'(rng64()));
      if (pick < 9) return slot(3'(pick == 7 ? 0 : 5 + urand(3)), 4'(urand(16)), 6'(urand(64)), 6'(urand(8)), 6'(urand(8)), 2'd0, 48'(rng64()));
      return '0;
    endfunction

    // =========================================================================
    // Runs
    // =========================================================================

    // 1. Two hits per cycle, then a copy loop of one load and one store per bundle
    task automatic run_workload();
      int  first, last;
      real rate_hits, rate_copy, rate;

      start(standard_config());
      l2_latency_min = 8;
      l2_latency_max = 16;
      warm(BASE0, 16, 3);

      first = bundles_accepted;
      for (int k = 0; k < 400; k++)
        push(load(CL_LOAD_REPORT, 6'(1 + urand(60)), address(BASE0, 0, 3 + (k / 4) % 8, (2 * k) % 8, urand(32))),
             load(CL_QUIET, 6'(1 + urand(60)), address(BASE0, 0, 3 + (k / 4 + 3) % 8, (2 * k + 1) % 8, urand(32))),
             alu(CL_QUIET, 6'(urand(64)), 6'(urand(64)), 6'(urand(64))));
      wait_accepted();
      last = bundles_accepted - 1;
      rate_hits = rate_over(first + 32, last - 32);

      first = bundles_accepted;
      for (int k = 0; k < 400; k++)
        push(load(CL_LOAD_REPORT, 6'd5, address(BASE0, 0, 3 + (k / 4) % 8, (2 * k) % 8, urand(32))),
             store(CL_STORE_COPY, 6'd5, address(BASE0, 0, 11 + (k / 4) % 8, (2 * k + 1) % 8, urand(32))));
      wait_accepted();
      last = bundles_accepted - 1;
      rate_copy = rate_over(first + 32, last - 32);
      quiesce();

      // Read back every word the copy loop could have stored
      for (int s = 11; s < 19; s++)
        for (int b = 0; b < 8; b++)
          for (int w = 0; w < 32; w += 4)
            push(load(CL_LOAD_REPORT, 6'd1, address(BASE0, 0, s, b, w)),
                 load(CL_LOAD_REPORT, 6'd2, address(BASE0, 0, s, b, w + 1)),
                 load(CL_LOAD_REPORT, 6'd3, address(BASE0, 0, s, b, w + 2)),
                 load(CL_LOAD_REPORT, 6'd4, address(BASE0, 0, s, b, w + 3)));
      quiesce();

      note($sformatf("lookup rate %.3f on hits, %.3f in the copy loop", rate_hits, rate_copy));
      rate = rate_hits < rate_copy ? rate_hits : rate_copy;
      $display("FIGURE lookup_rate %.3f", rate);
      if (rate < 2.0) fail($sformatf("lookup rate %.3f is under 2.0", rate));
      if (qualified == 0) fail("no hit bundle qualified for the latency check");
    endtask

    // 2. Set conflicts, dirty victims and varied L2 latency
    task automatic run_misses();
      start(standard_config());
      l2_latency_min = 2;
      l2_latency_max = 60;
      l2_ready_percent = 70;
      viol_ready_percent = 90;
      for (int k = 0; k < 700; k++) begin
        bit [95:0] s[4];
        for (int i = 0; i < 4; i++)
          s[i] = chance(75) ? random_memory_op(BASE0, 7, 2, 1, 8, 32, 45) : random_other();
        push(s[0], s[1], s[2], s[3]);
      end
      quiesce();

      // Read back every line of the pool
      for (int t = 0; t < 7; t++)
        for (int s = 1; s < 3; s++)
          for (int b = 0; b < 8; b += 2)
            push(load(CL_LOAD_REPORT, 6'd1, address(BASE0, t, s, b, urand(32))),
                 load(CL_LOAD_REPORT, 6'd2, address(BASE0, t, s, b + 1, urand(32))));
      quiesce();
      check_write_back_ways();
      viol_ready_percent = 100;
      check_status();
      if (l2_writes == 0) fail("no eviction happened");

      // Replacement order from empty sets
      start(standard_config());
      l2_latency_min   = 2;
      l2_latency_max   = 8;
      l2_ready_percent = 100;
      check_replacement();
      check_status();

      // Event counts of lookups that miss and of their runs after the fill
      start(standard_config());
      check_event_counts();
    endtask

    // Each request is counted once: as a miss when its first array read
    // misses, or as a hit when it completes; the run after a fill is not
    // counted. Sixteen loads to lines that no bank holds after the reset,
    // two per bank in two sets, then the same sixteen loads again. The
    // counters start at 0 after the reset of start().
    task automatic check_event_counts();
      localparam int LOADS = 16;
      bit [31:0] hits, misses;
      int        reads_before;
      reads_before = l2_reads;
      for (int pass = 0; pass < 2; pass++) begin
        for (int k = 0; k < LOADS; k++)
          push(load(CL_QUIET, 6'd0, address(BASE0, 3, 40 + k / 8, k % 8, k)));
        quiesce();
        cycles(400);
        read_reg(REG_HITS, hits);
        read_reg(REG_MISSES, misses);
        if (misses != 32'(LOADS))
          fail($sformatf("pass %0d: miss count %0d after %0d loads to new lines, expected %0d", pass, misses, LOADS, LOADS));
        if (hits != 32'(pass * LOADS))
          fail($sformatf("pass %0d: hit count %0d, expected %0d: a run after a fill is not a hit", pass, hits, pass * LOADS));
        if (l2_reads - reads_before != LOADS)
          fail($sformatf("pass %0d: %0d fills for %0d new lines", pass, l2_reads - reads_before, LOADS));
      end
      note($sformatf("event counts after two passes of %0d loads: %0d hits, %0d misses", LOADS, hits, misses));
    endtask

    // 3. Store to load forwarding
    task automatic run_forwarding();
      bit [47:0] line_addr;
      start(standard_config());
      warm(BASE0, 1, 5);

      // Load in a later bundle, at gaps of 0 to 6 bundles
      for (int gap = 0; gap < 7; gap++) begin
        line_addr = address(BASE0, 0, 5, gap % 8, 3 + gap);
        push(store(4'(CL_STORE_1 + gap % 4), 6'd0, line_addr));
        for (int g = 0; g < gap; g++) push(alu(CL_QUIET, 6'd9, 6'd9, 6'd9));
        push(load(CL_LOAD_REPORT, 6'd1, line_addr));
      end

      // Same bundle: older stores in lower slots, double and word overlap
      for (int k = 0; k < 16; k++) begin
        line_addr = address(BASE0, 0, 5, k % 8, 2 * (k % 16));
        push(store(CL_STORE_6, 6'd0, line_addr),
             load(CL_LOAD_REPORT, 6'd1, line_addr),
             store(CL_STORE_A, 6'd0, line_addr),
             load(CL_LOAD_REPORT, 6'd2, line_addr));
        push(slot(KIND_STORE, CL_STORE_C, 6'd0, 6'd0, 6'd0, 2'd3, line_addr & ~48'h7),
             load(CL_LOAD_REPORT, 6'd3, (line_addr & ~48'h7) + 48'h4),
             slot(KIND_LOAD, CL_LOAD_REPORT, 6'd4, 6'd0, 6'd0, 2'd3, line_addr & ~48'h7),
             store(CL_STORE_COPY, 6'd3, line_addr & ~48'h7));
        push(slot(KIND_LOAD, CL_LOAD_REPORT, 6'd5, 6'd0, 6'd0, 2'd3, line_addr & ~48'h7));
      end
      quiesce();

      // Double stores forwarded from every store-queue entry, three times over.
      // The second pass changes every tag written by the first.
      for (int pass = 0; pass < 2; pass++) begin
        for (int k = 0; k < 48; k++) begin
          line_addr = address(BASE0, 0, 5, k % 8, 2 * (k / 8));
          push(slot(KIND_STORE, 4'(CL_STORE_1 + (k + 2 * pass) % 4), 6'd0, 6'd0, 6'd0, 2'd3, line_addr));
          if (k % 3 == 1) push(alu(CL_QUIET, 6'd9, 6'd9, 6'd9));
          push(load(CL_LOAD_REPORT, 6'd1, line_addr + 48'h4),
               slot(KIND_LOAD, CL_LOAD_REPORT, 6'd2, 6'd0, 6'd0, 2'd3, line_addr),
               load(CL_LOAD_REPORT, 6'd3, line_addr));
        end
        quiesce();
      end

      // Two older stores to one nibble, then a load in the next bundle that
      // must take the younger one. The third store of each round moves the
      // pair on by three entries, so over 16 rounds the younger store sits
      // in every entry and the pair also straddles entries 15 and 0. Each
      // block of 16 rounds puts the load in another slot. In the first half
      // the queue holds only the round's own stores, so the head lies at or
      // below both, and in the second half it stays nearly full, so the
      // pair is also seen from a head above it.
      warm(BASE0, 1, 6);
      for (int round = 0; round < 512; round++) begin
        bit [95:0] s[4];
        bit [95:0] older, younger;
        bit [47:0] target;
        bit [3:0]  older_class, younger_class;
        int        position;
        target        = address(BASE0, 0, 5, round % 8, 2 * ((round / 8) % 16));
        older_class   = 4'(CL_STORE_1 + round % 4);
        younger_class = 4'(CL_STORE_1 + (round + 1 + (round / 4) % 3) % 4);
        position      = (round / 16) % 4;
        for (int i = 0; i < 4; i++) s[i] = alu(CL_QUIET, 6'd9, 6'd9, 6'd9);
        case ((round / 64) % 4)
          0: begin
            older    = store(older_class, 6'd0, target);
            younger  = store(younger_class, 6'd0, target);
            s[position] = load(CL_LOAD_REPORT, 6'd1, target);
          end
          1: begin
            older    = slot(KIND_STORE, older_class, 6'd0, 6'd0, 6'd0, 2'd3, target);
            younger  = store(younger_class, 6'd0, target + 48'h4);
            s[position] = slot(KIND_LOAD, CL_LOAD_REPORT, 6'd2, 6'd0, 6'd0, 2'd3, target);
          end
          2: begin
            older    = store(older_class, 6'd0, target + 48'h4);
            younger  = slot(KIND_STORE, younger_class, 6'd0, 6'd0, 6'd0, 2'd3, target);
            s[position] = load(CL_LOAD_REPORT, 6'd3, target + 48'h4);
          end
          default: begin
            older    = store(older_class, 6'd0, target);
            younger  = slot(KIND_STORE, younger_class, 6'd0, 6'd0, 6'd0, 2'd3, target);
            s[position] = slot(KIND_LOAD, CL_LOAD_REPORT, 6'd4, 6'd0, 6'd0, 2'd3, target);
          end
        endcase
        push(older, younger, store(CL_STORE_6, 6'd0, address(BASE0, 0, 6, round % 8, round % 32)));
        push(s[0], s[1], s[2], s[3]);
        if (round < 256)
          for (int g = 0; g < 14; g++) push(alu(CL_QUIET, 6'd9, 6'd9, 6'd9));
      end
      quiesce();

      // Behind a miss
      l2_latency_min = 60;
      l2_latency_max = 90;
      for (int k = 0; k < 6; k++) begin
        bit [47:0] cold;
        cold = address(BASE0, 1 + k, 9, k, 7);
        line_addr = address(BASE0, 0, 5, (k + 3) % 8, 11);
        push(load(CL_LOAD_REPORT, 6'd1, cold));
        push(store(4'(CL_STORE_1 + k % 4), 6'd0, line_addr));
        push(load(CL_LOAD_REPORT, 6'd2, line_addr));
        push(store(CL_STORE_A, 6'd0, cold), load(CL_LOAD_REPORT, 6'd3, cold));
        push(load(CL_LOAD_REPORT, 6'd4, cold));
      end
      quiesce();

      // Dense mix on few nibbles, with cold misses
      l2_latency_min = 10;
      l2_latency_max = 40;
      for (int k = 0; k < 600; k++) begin
        bit [95:0] s[4];
        for (int i = 0; i < 4; i++) begin
          if (chance(5)) s[i] = load(CL_LOAD_REPORT, 6'(urand(8)), address(BASE0, 1 + urand(6), 9 + urand(2), urand(8), urand(8)));
          else if (chance(80)) s[i] = random_memory_op(BASE0, 1, 1, 5, 4, 6, 55);
          else s[i] = random_other();
        end
        push(s[0], s[1], s[2], s[3]);
      end
      quiesce();
    endtask

    // 4. Same-line and same-bank bundles
    task automatic run_same_line();
      int  first, last;
      real rate;
      start(standard_config());
      warm(BASE0, 8, 40);

      // Four loads on one line
      for (int k = 0; k < 40; k++)
        push(load(CL_LOAD_REPORT, 6'd1, address(BASE0, 0, 40 + k % 8, k % 8, 0)),
             load(CL_LOAD_REPORT, 6'd2, address(BASE0, 0, 40 + k % 8, k % 8, 5)),
             load(CL_LOAD_REPORT, 6'd3, address(BASE0, 0, 40 + k % 8, k % 8, 9 + k % 8)),
             load(CL_LOAD_REPORT, 6'd4, address(BASE0, 0, 40 + k % 8, k % 8, 31)));
      quiesce();

      // Back-to-back four-line bundles on four banks
      first = bundles_accepted;
      for (int k = 0; k < 200; k++)
        push(load(CL_LOAD_REPORT, 6'd1, address(BASE0, 0, 40 + k % 8, (4 * k) % 8, urand(32))),
             load(CL_QUIET, 6'd2, address(BASE0, 0, 41 + k % 7, (4 * k + 1) % 8, urand(32))),
             load(CL_QUIET, 6'd3, address(BASE0, 0, 42 + k % 6, (4 * k + 2) % 8, urand(32))),
             load(CL_LOAD_REPORT, 6'd4, address(BASE0, 0, 43 + k % 5, (4 * k + 3) % 8, urand(32))));
      wait_accepted();
      last = bundles_accepted - 1;
      rate = rate_over(first + 20, last - 20);
      note($sformatf("four-line bundles: %.3f lookups per cycle", rate));
      if (rate < 1.9) fail($sformatf("four-line bundles ran at %.3f lookups per cycle, a second issue cycle should cost one cycle", rate));
      quiesce();

      // Same-bank pairs and a 1 KiB stride
      for (int k = 0; k < 100; k++)
        push(load(CL_LOAD_REPORT, 6'd1, address(BASE0, 0, 40 + k % 8, k % 8, urand(32))),
             load(CL_LOAD_REPORT, 6'd2, address(BASE0, 0, 40 + (k + 3) % 8, k % 8, urand(32))));
      for (int k = 0; k < 100; k++) begin
        bit [47:0] base_addr;
        base_addr = address(BASE0, 0, 40, k % 8, urand(32));
        push(load(CL_LOAD_REPORT, 6'd1, base_addr),
             load(CL_LOAD_REPORT, 6'd2, base_addr + 48'd1024),
             chance(50) ? store(CL_STORE_A, 6'd2, base_addr + 48'd2048) : load(CL_LOAD_REPORT, 6'd3, base_addr + 48'd2048),
             load(CL_LOAD_REPORT, 6'd4, base_addr + 48'd3072));
      end
      quiesce();

      // Mixed merges with stores on shared lines
      for (int k = 0; k < 300; k++) begin
        bit [95:0] s[4];
        for (int i = 0; i < 4; i++) s[i] = random_memory_op(BASE0, 1, 2, 40 + (k % 4), 2, 32, 40);
        push(s[0], s[1], s[2], s[3]);
      end
      quiesce();
    endtask

    // 5. Back-pressure on every port
    task automatic run_backpressure();
      int accepted_before;
      start(standard_config());
      l2_ready_percent = 30;
      l2_latency_min = 5;
      l2_latency_max = 40;
      viol_ready_percent = 40;
      trace_gap_percent = 30;
      for (int k = 0; k < 500; k++) begin
        bit [95:0] s[4];
        for (int i = 0; i < 4; i++)
          s[i] = chance(60) ? random_memory_op(BASE0, 6, 2, 60, 8, 32, 40) : alu(CL_ALU_REPORT, 6'(urand(8)), 6'(urand(8)), 6'(urand(8)));
        push(s[0], s[1], s[2], s[3]);
      end

      // Hold viol_ready low long enough to fill every queue
      cycles(300);
      viol_ready_percent = 0;
      cycles(20);
      accepted_before = bundles_accepted;
      cycles(400);
      if (bundles_accepted - accepted_before > 12)
        fail($sformatf("%0d bundles accepted while viol_ready was held low", bundles_accepted - accepted_before));
      viol_ready_percent = 40;
      quiesce();
      viol_ready_percent = 100;
      trace_gap_percent = 0;
      l2_ready_percent = 100;

      // Bundles of up to four reporting instructions against a slow port
      for (int phase = 0; phase < 3; phase++) begin
        viol_ready_percent = phase == 0 ? 0 : (phase == 1 ? 25 : 60);
        for (int k = 0; k < 120; k++) begin
          bit [95:0] s[4];
          for (int i = 0; i < 4; i++) begin
            int pick;
            pick = k % 3 == 0 ? 0 : urand(20);
            if (pick < 12) s[i] = alu(CL_ALU_REPORT, 6'(urand(8)), 6'(urand(8)), 6'(urand(8)));
            else if (pick < 17) s[i] = alu(CL_QUIET, 6'(urand(8)), 6'(urand(8)), 6'(urand(8)));
            else s[i] = '0;
          end
          push(s[0], s[1], s[2], s[3]);
        end
        if (phase == 0) begin
          cycles(200);
          viol_ready_percent = 15;
        end
        quiesce();
      end
      viol_ready_percent = 100;
    endtask

    // 6. Error responses on fills and evictions
    task automatic run_axi_errors();
      start(standard_config());
      l2_latency_min = 5;
      l2_latency_max = 20;
      l2_ready_percent = 80;

      // Fill errors on loads and stores
      for (int b = 0; b < 8; b++) begin
        push(load(CL_LOAD_REPORT, 6'd1, address(BASE2, 0, 4, b, 3)),
             load(CL_QUIET, 6'd2, address(BASE2, 1, 4, (b + 1) % 8, 4)));
        push(store(CL_STORE_6, 6'd0, address(BASE2, 2, 4, b, 5)));
        push(load(CL_LOAD_REPORT, 6'd3, address(BASE0, 0, 4, b, 6)));
      end
      quiesce();

      // Error on the eviction of dirty lines, which are then lost
      for (int t = 0; t < 2; t++)
        push(store(CL_STORE_A, 6'd0, address(BASE3, t, 20, 2, 1)), store(CL_STORE_C, 6'd0, address(BASE3, t, 20, 2, 2)));
      quiesce();
      for (int round = 0; round < 2; round++)
        for (int t = 0; t < 8; t++) push(load(CL_QUIET, 6'd0, address(BASE0, t, 20, 2, 0)));
      quiesce();
      if (l2_write_errors == 0) fail("no eviction reached a write-error line");
      for (int t = 0; t < 2; t++)
        push(load(CL_LOAD_REPORT, 6'd1, address(BASE3, t, 20, 2, 1)), load(CL_LOAD_REPORT, 6'd2, address(BASE3, t, 20, 2, 2)));
      quiesce();

      // Failed fill with victims held in the write buffer
      for (int gap = 0; gap < 4; gap++) begin
        for (int t = 0; t < 4; t++) push(load(CL_QUIET, 6'd0, address(BASE0, t, 30 + gap, 5, 0)));
        quiesce();
        push(store(CL_STORE_1, 6'd0, address(BASE0, 0, 30 + gap, 5, 7)), store(CL_STORE_6, 6'd0, address(BASE0, 1, 30 + gap, 5, 7)));
        push(store(CL_STORE_A, 6'd0, address(BASE0, 2, 30 + gap, 5, 8)), store(CL_STORE_C, 6'd0, address(BASE0, 3, 30 + gap, 5, 8)));
        for (int g = 0; g < gap; g++) push(alu(CL_QUIET, 6'd9, 6'd9, 6'd9));
        push(load(CL_LOAD_REPORT, 6'd1, address(BASE2, 0, 30 + gap, 5, 0)));
        quiesce();
        for (int t = 0; t < 4; t++)
          push(load(CL_LOAD_REPORT, 6'd1, address(BASE0, t, 30 + gap, 5, 7)), load(CL_LOAD_REPORT, 6'd2, address(BASE0, t, 30 + gap, 5, 8)));
        quiesce();
      end

      // Stores to lines whose fill always fails must not hang the bank
      for (int k = 0; k < 6; k++) begin
        push(store(4'(CL_STORE_1 + k % 4), 6'd0, address(BASE2, k, 50, 6, k)));
        push(load(CL_LOAD_REPORT, 6'd2, address(BASE0, 0, 50, 6, k)));
      end
      quiesce();
      for (int k = 0; k < 6; k++) push(load(CL_LOAD_REPORT, 6'd2, address(BASE0, k % 3, 51, 6, k)));
      quiesce();

      // Failed drains on every store-queue entry, back to back. The copy of
      // an apply waits for an empty store queue, so it completes only when
      // each failed entry has been freed.
      for (int k = 0; k < 20; k++)
        push(store(4'(CL_STORE_1 + k % 4), 6'd0, address(BASE2, 8 + k % 8, 52 + k / 8, k % 8, k)),
             load(CL_LOAD_REPORT, 6'd2, address(BASE0, 0, 52, k % 8, k)));
      quiesce();
      apply_and_wait();

      // Four failed evictions queued while the violation port is held, from
      // banks 0 to 3, then 4 to 7. Line bit 7 (set bit 4) is 0 in every line of
      // rounds 0 and 1, 1 in round 2, mixed in round 3.
      for (int round = 0; round < 4; round++) begin
        int set_index[4];
        int first_bank;
        int errors_before;
        bit [95:0] s[4];
        first_bank = 4 * (round % 2);
        for (int b = 0; b < 4; b++) set_index[b] = 36 + 64 * (round / 2) + 16 * (round < 2 ? 0 : (round == 2 ? 1 : b % 2));
        for (int b = 0; b < 4; b++) s[b] = store(4'(CL_STORE_1 + b), 6'd0, address(BASE3, 0, set_index[b], first_bank + b, 1 + b));
        push(s[0], s[1], s[2], s[3]);
        quiesce();

        errors_before = l2_write_errors;
        viol_ready_percent = 0;
        for (int k = 0; k < 3; k++) begin
          for (int i = 0; i < 4; i++) s[i] = alu(CL_ALU_REPORT, 6'(urand(8)), 6'(urand(8)), 6'(urand(8)));
          push(s[0], s[1], s[2], s[3]);
        end
        for (int t = 1; t <= 4; t++) begin
          for (int b = 0; b < 4; b++) s[b] = load(CL_QUIET, 6'd0, address(BASE0, t, set_index[b], first_bank + b, 0));
          push(s[0], s[1], s[2], s[3]);
        end
        wait_accepted();
        begin
          longint start_cycle;
          start_cycle = cycle;
          while (l2_write_errors - errors_before < 4) begin
            @(posedge clk);
            if (cycle - start_cycle > 3000) begin
              fail($sformatf("round %0d: %0d of 4 evictions failed with the violation port held", round, l2_write_errors - errors_before));
              break;
            end
          end
        end
        cycles(60);
        viol_ready_percent = 100;
        quiesce();
      end
      evict_errors_held();
      check_bus_record_timing();
      check_status();
    endtask

    // A failed eviction that arrives as the head bundle commits. With at
    // most four records in the violation queue, its bus record goes in at the
    // next edge whether the head wrote three records or four, so the bundles
    // behind must be accepted in the same cycles in both cases. The fourth
    // bundle behind the head evicts a dirty line of the write-error region
    // from bank 6, and the fill delay moves the head's commit across the
    // eviction error.
    task automatic check_bus_record_timing();
      localparam int DELAYS  = 25;
      localparam int BUNDLES = 15;
      longint offsets[2][BUNDLES];
      string  text;

      l2_latency_min     = 40;
      l2_latency_max     = 40;
      l2_ready_percent   = 100;
      viol_ready_percent = 100;

      // Dirty victims
      for (int trial = 0; trial < 2 * DELAYS; trial++)
        push(store(CL_STORE_A, 6'd0, address(BASE3, 0, 150 + trial, 6, 1)));
      quiesce();
      for (int t = 1; t < 4; t++)
        for (int trial = 0; trial < 2 * DELAYS; trial++)
          push(load(CL_QUIET, 6'd0, address(BASE0, t, 150 + trial, 6, 0)));
      quiesce();

      // Three records or four at the head
      for (int delay = 0; delay < DELAYS; delay++) begin
        for (int variant = 0; variant < 2; variant++) begin
          int set, first, errors_before;
          set            = 150 + 2 * delay + variant;
          l2_read_offset = delay - 8;
          errors_before  = l2_write_errors;
          first          = bundles_accepted;
          push(load(CL_LOAD_REPORT, 6'd1, address(BASE0, 9, set, 1, 0)),
               alu(CL_ALU_REPORT, 6'd2, 6'd0, 6'd0),
               alu(CL_ALU_REPORT, 6'd3, 6'd0, 6'd0),
               alu(variant == 0 ? CL_QUIET : CL_ALU_REPORT, 6'd4, 6'd0, 6'd0));
          for (int k = 1; k < BUNDLES; k++) begin
            if (k == 4) push(load(CL_QUIET, 6'd0, address(BASE0, 4, set, 6, 0)));
            else push(alu(CL_QUIET, 6'd9, 6'd9, 6'd9));
          end
          quiesce();
          if (l2_write_errors == errors_before)
            fail($sformatf("fill delay %0d: no failed eviction from set %0d of bank 6", delay - 8, set));
          for (int k = 0; k < BUNDLES; k++)
            offsets[variant][k] = accept_cycle_q[first + k] - accept_cycle_q[first];
        end
        if (offsets[0] != offsets[1]) begin
          text = "";
          for (int k = 0; k < BUNDLES; k++) text = {text, $sformatf(" %0d/%0d", offsets[0][k], offsets[1][k])};
          fail($sformatf("fill delay %0d: bundles behind a head of three and of four records accepted at different cycles (three/four):%s",
                         delay - 8, text));
        end
      end
      l2_read_offset = 0;
    endtask

    // Config used for the region change: class 7 also checks rs1, and region 0 moves
    function automatic config_t moved_config();
      config_t cfg;
      cfg = standard_config();
      cfg.rule[CL_LOAD_REPORT] = rule_word(4'hF, 4'h0, 4'h0, 2'd2, 4'h0, 4'h0, 1'b1);
      cfg.region[0].offset = 41'h000_6000_0000;
      return cfg;
    endfunction

    // Registers 1 and 2 hold tag 9, so the checking class 7 of the moved set always fails on rs1
    task automatic probe_traffic(int count);
      for (int k = 0; k < count; k++)
        push(slot(KIND_LOAD, CL_LOAD_REPORT, 6'd1, 6'd1, 6'd0, 2'd2, address(BASE0, 0, 70 + k % 4, (2 * k) % 8, urand(32))),
             slot(KIND_LOAD, CL_LOAD_REPORT, 6'd2, 6'd2, 6'd0, 2'd2, address(BASE0, 0, 70 + k % 4, (2 * k + 1) % 8, urand(32))),
             alu(CL_ALU_SET9, 6'd1, 6'd1, 6'd1),
             alu(CL_ALU_SET9, 6'd2, 6'd2, 6'd2));
    endtask

    // 7. Register ring
    task automatic run_ring();
      bit [47:0] frames[$];
      bit [47:0] outputs[$];
      bit        dropped[$];
      bit [9:0]  unmapped[5];
      bit [31:0] value;
      config_t   cfg;

      start(standard_config());

      // Back-to-back writes and reads, with frames for other engines in between
      for (int a = 0; a < 48; a++) begin
        frames.push_back(frame(4'd0, 1'b1, 10'(a), 32'(rng64())));
        frames.push_back(frame(4'(1 + urand(14)), 1'(urand(2)), 10'(urand(1024)), 32'(rng64())));
      end
      for (int a = 0; a < 64; a++) frames.push_back(frame(4'd0, 1'b0, 10'(a), 32'(rng64())));
      unmapped = '{10'h041, 10'h07F, 10'h086, 10'h100, 10'h3FF};
      foreach (unmapped[i]) begin
        frames.push_back(frame(4'd0, 1'b1, unmapped[i], 32'hDEAD_BEEF));
        frames.push_back(frame(4'd0, 1'b0, unmapped[i], 32'hDEAD_BEEF));
      end
      frames.push_back(frame(4'd0, 1'b1, REG_HITS, 32'h1234_5678));
      frames.push_back(frame(4'd0, 1'b0, REG_APPLY, 32'h0));
      exchange(frames, outputs, dropped);
      foreach (outputs[i])
        if (dropped[i] || (outputs[i][FRAME_NT] && frames[i][47:44] == 0))
          fail($sformatf("frame %012h was not taken with no transfer in flight", frames[i]));
      read_reg(REG_FLAGS, value);
      if (!value[1]) fail("shadow_dirty clear after shadow writes");

      // Frames right behind an apply meet the transfer in flight
      write_config(standard_config());
      frames.delete();
      frames.push_back(frame(4'd0, 1'b1, REG_APPLY, 32'h1));
      frames.push_back(frame(4'd0, 1'b0, 10'h005, 32'h0));
      frames.push_back(frame(4'd0, 1'b0, 10'h006, 32'h0));
      frames.push_back(frame(4'd0, 1'b0, REG_FLAGS, 32'h0));
      exchange(frames, outputs, dropped);
      if (outputs[0][FRAME_NT]) fail("apply with no transfer in flight was not taken");
      if (!outputs[1][FRAME_NT]) fail("read of a shadow register one cycle after an apply was taken");
      if (outputs[3][FRAME_NT]) fail("status read during an apply was not taken");
      else if (!outputs[3][0]) fail("flags show no transfer in flight three cycles after an apply");
      wait_apply_done();

      // Region change during traffic
      warm(BASE0, 4, 70);
      push(alu(CL_ALU_SET9, 6'd1, 6'd0, 6'd0), alu(CL_ALU_SET9, 6'd2, 6'd0, 6'd0));
      probe_traffic(150);
      cycles(60);
      cfg = moved_config();
      write_reg(10'(CL_LOAD_REPORT), cfg.rule[CL_LOAD_REPORT]);
      write_reg(10'h014, cfg.region[0].offset[36:5]);
      write_reg(10'h015, {28'd0, cfg.region[0].offset[40:37]});
      probe_traffic(150);
      apply_and_wait();
      probe_traffic(50);
      quiesce();
      if (switch_pending || model.live != cfg) fail("the region change never became live");

      // Status during traffic. A read returns a snapshot that arrived at most
      // 16 ring cycles before it and was taken a few ring cycles before that,
      // so it counts every record seen at the port 24 ring cycles (about 200
      // clk cycles) before the read returned, and no more than those seen by
      // then plus a full violation queue.
      begin
        localparam int SNAPSHOT_AGE = 200;
        bit [31:0] viols, hits, last_viols, last_hits;
        int        reads;
        int        seen_before;
        last_viols = 0;
        last_hits  = 0;
        reads      = 0;
        for (int k = 0; k < 1200; k++)
          push(alu(CL_ALU_REPORT, 6'(16 + urand(8)), 6'(urand(8)), 6'(urand(8))),
               load(CL_QUIET, 6'(24 + urand(8)), address(BASE0, 0, 70 + k % 4, k % 8, urand(32))));
        cycles(300);
        while (trace_q.size() > 100) begin
          read_reg(REG_VIOLS, viols);
          seen_before = viol_history[int'((cycle - SNAPSHOT_AGE) % 1024)];
          if (viols < 32'(seen_before))
            fail($sformatf("instruction record count %0d during traffic, %0d records were seen at the port %0d cycles earlier",
                           viols, seen_before, SNAPSHOT_AGE));
          if (viols > 32'(records_since_reset + 8))
            fail($sformatf("instruction record count %0d during traffic, only %0d seen at the port", viols, records_since_reset));
          if (viols < last_viols) fail($sformatf("instruction record count fell from %0d to %0d", last_viols, viols));
          read_reg(REG_HITS, hits);
          if (hits < last_hits) fail($sformatf("hit count fell from %0d to %0d", last_hits, hits));
          last_viols = viols;
          last_hits  = hits;
          reads++;
        end
        note($sformatf("%0d status reads during traffic", reads));
        if (reads < 8) fail($sformatf("only %0d status reads during traffic", reads));
        if (last_hits == 0) fail("hit count stayed 0 during traffic");
        quiesce();
      end

      // Frames during a clk reset leave the shadow set dirty, so the reload waits for an apply
      cfg = standard_config();
      cfg.rule[CL_REPORT] = rule_word(4'h0, 4'h0, 4'h0, 2'd3, 4'h5, 4'h0, 1'b1);
      fork
        pulse_rst_n(40);
        begin
          cycles(2);
          frames.delete();
          frames.push_back(frame(4'd0, 1'b1, 10'(CL_LOAD_REPORT), cfg.rule[CL_LOAD_REPORT]));
          frames.push_back(frame(4'd0, 1'b1, 10'(CL_REPORT), cfg.rule[CL_REPORT]));
          frames.push_back(frame(4'd0, 1'b0, REG_FLAGS, 32'h0));
          frames.push_back(frame(4'd3, 1'b1, 10'h001, 32'h0));
          exchange(frames, outputs, dropped);
          foreach (outputs[i])
            if (dropped[i] || outputs[i][FRAME_NT]) fail($sformatf("frame %012h during rst_n was not taken", frames[i]));
        end
      join
      write_reg(10'h014, cfg.region[0].offset[36:5]);
      write_reg(10'h015, {28'd0, cfg.region[0].offset[40:37]});
      cycles(800);
      if (trace_ready) fail("trace_ready rose after rst_n with frames written during the reset and no apply");
      read_reg(REG_FLAGS, value);
      if (value[2:1] != 2'b01) fail($sformatf("flags %03b while the reload waits, expected 01x", value[2:0]));
      push(alu(CL_ALU_SET9, 6'd1, 6'd0, 6'd0), alu(CL_ALU_SET9, 6'd2, 6'd0, 6'd0));
      probe_traffic(20);
      for (int k = 0; k < 20; k++) push(alu(CL_REPORT, 6'(urand(8)), 6'(urand(8)), 6'(urand(8))));
      apply_and_wait();
      if (model.live != cfg) fail("bench: reload configuration differs from the shadow set");
      quiesce();

      // Half-written region offset followed by rst_n alone
      cfg.region[0].offset = 41'h020_6000_0000;
      write_reg(10'h014, cfg.region[0].offset[36:5]);
      pulse_rst_n(8);
      cycles(800);
      if (trace_ready) fail("trace_ready rose after rst_n with a half-written shadow set");
      write_reg(10'h015, {28'd0, cfg.region[0].offset[40:37]});
      apply_and_wait();
      if (model.live != cfg) fail("bench: reload configuration differs from the shadow set");
      push(alu(CL_ALU_SET9, 6'd1, 6'd0, 6'd0), alu(CL_ALU_SET9, 6'd2, 6'd0, 6'd0));
      probe_traffic(40);
      quiesce();
      check_status();
    endtask

    // 8. rst_n alone with an eviction W beat owed and a fill outstanding
    task automatic run_reset_clk();
      int first;
      start(standard_config());
      reset_trace_edge();
      l2_latency_min = 20;
      l2_latency_max = 40;

      for (int round = 0; round < 3; round++) begin
        // Dirty lines in one set of bank 3
        for (int t = 0; t < 4; t++)
          push(store(4'(CL_STORE_1 + t), 6'd0, address(BASE0, t, 50 + round, 3, t)),
               load(CL_QUIET, 6'd0, address(BASE0, t, 50 + round, 4, 0)));
        quiesce();

        // A miss with a dirty victim, another miss in flight, and traffic behind them
        l2_hold_wready = 1'b1;
        l2_latency_min = 300;
        l2_latency_max = 300;
        push(load(CL_LOAD_REPORT, 6'd1, address(BASE0, 4, 50 + round, 3, 0)),
             load(CL_LOAD_REPORT, 6'd2, address(BASE0, 5, 50 + round, 4, 0)));
        probe_traffic(40);
        begin
          longint start_cycle;
          start_cycle = cycle;
          while (!(l2_writes_owed > 0 && l2_reads_outstanding > 0)) begin
            @(posedge clk);
            if (cycle - start_cycle > 3000) begin
              fail("no eviction with its W beat owed and a fill outstanding");
              break;
            end
          end
        end
        cycles(3 + round);
        pulse_rst_n(8);
        l2_hold_wready = 1'b0;
        l2_latency_min = 20;
        l2_latency_max = 40;

        // Access in the first cycle trace_ready is high
        trace_q.delete();
        first = bundles_accepted;
        push(load(CL_LOAD_REPORT, 6'd1, address(BASE0, 0, 50 + round, 3, 0)),
             load(CL_LOAD_REPORT, 6'd2, address(BASE0, 1, 50 + round, 3, 1)),
             alu(CL_REPORT, 6'd3, 6'd1, 6'd2));
        wait_accepted(5000);
        if (bundles_accepted == first || !ready_seen || accept_cycle_q[first] != first_ready_cycle)
          fail("the bundle waiting at the port was not accepted in the first ready cycle");

        // Next fills and evictions
        for (int t = 0; t < 6; t++)
          push(store(4'(CL_STORE_1 + t % 4), 6'd0, address(BASE0, t, 50 + round, 3, 9)),
               load(CL_LOAD_REPORT, 6'd1, address(BASE0, t, 50 + round, 4, 0)));
        for (int t = 0; t < 6; t++)
          push(load(CL_LOAD_REPORT, 6'd1, address(BASE0, t, 50 + round, 3, 9)),
               load(CL_LOAD_REPORT, 6'd2, address(BASE0, t, 50 + round, 3, t)));
        quiesce();
      end
      check_status();
    endtask

    // 9. ring_rst_n alone in each cycle of an apply
    task automatic run_reset_ring();
      bit [31:0] value;
      config_t   cfg;
      bit [47:0] frames[$];
      bit [47:0] outputs[$];
      bit        dropped[$];
      start(standard_config());
      warm(BASE0, 4, 70);
      push(alu(CL_ALU_SET9, 6'd1, 6'd0, 6'd0), alu(CL_ALU_SET9, 6'd2, 6'd0, 6'd0));
      quiesce();

      // Idle engine first, then one that holds the copy back behind a slow miss
      for (int k = 0; k < 26; k++) begin
        int delay;
        delay = k % 13;
        cfg = model.live == moved_config() ? standard_config() : moved_config();
        write_config(cfg);
        if (k >= 13) begin
          l2_latency_min = 120;
          l2_latency_max = 120;
          push(load(CL_LOAD_REPORT, 6'd3, address(BASE0, 1 + k, 75, k % 8, 0)));
          probe_traffic(20);
          while (l2_reads_outstanding == 0) @(posedge clk);
        end

        // The apply leaves the driver on the next ring edge and is sampled one edge later
        u_ring.send_q.push_back(frame(4'd0, 1'b1, REG_APPLY, 32'h1));
        while (u_ring.send_q.size() > 0) @(posedge ring_clk);
        repeat (delay) @(posedge ring_clk);
        pulse_ring_rst_n(4);
        l2_latency_min = 8;
        l2_latency_max = 16;

        // Access in every cycle after the release; the first four may meet the synchronizer and the shadow clear
        frames.delete();
        for (int i = 0; i < 4; i++) frames.push_back(frame(4'd0, 1'b0, REG_FLAGS, 32'h0));
        frames.push_back(frame(4'd0, 1'b0, 10'(CL_LOAD_REPORT), 32'h0));
        exchange(frames, outputs, dropped);
        if (dropped[4]) fail("ring frame ignored at the fifth edge after ring_rst_n");
        else if (outputs[3][1:0] != 2'b00) fail($sformatf("flags %03b after ring_rst_n, expected no transfer and clean", outputs[3][2:0]));
        probe_traffic(30);
        quiesce();

        // Flag 2 comes from a snapshot, which is refreshed within 16 ring cycles
        read_reg(REG_FLAGS, value);
        if (value[2:0] != 3'b100) fail($sformatf("flags %03b after ring_rst_n, expected 100", value[2:0]));

        // A transfer that was abandoned leaves the old set
        if (switch_pending) begin
          switch_pending = 1'b0;
          note($sformatf("ring_rst_n %0d ring cycles after the apply left the old set", delay));
        end else begin
          note($sformatf("ring_rst_n %0d ring cycles after the apply left the new set", delay));
        end
      end

      // A normal apply still works afterwards
      cfg = model.live == moved_config() ? standard_config() : moved_config();
      configure(cfg);
      probe_traffic(40);
      quiesce();
      if (model.live != cfg) fail("apply after ring resets did not become live");
    endtask

    // 10. Both resets from a random start state
    task automatic run_reset_both();
      bit [31:0] value;
      start(standard_config());
      l2_latency_min = 5;
      l2_latency_max = 80;
      for (int round = 0; round < 3; round++) begin
        for (int k = 0; k < 200; k++) begin
          bit [95:0] s[4];
          for (int i = 0; i < 4; i++)
            s[i] = chance(70) ? random_memory_op(BASE0, 6, 2, 90, 8, 32, 50) : random_other();
          push(s[0], s[1], s[2], s[3]);
        end
        cycles(150 + urand(200));
        if (chance(50)) write_reg(10'(urand(16)), 32'(rng64()));
        fork
          pulse_rst_n(8);
          pulse_ring_rst_n(4);
        join
        trace_q.delete();

        // Reset set: no records for anything
        for (int k = 0; k < 20; k++) begin
          bit [95:0] s[4];
          for (int i = 0; i < 4; i++) s[i] = chance(70) ? random_memory_op(BASE0, 6, 2, 90, 8, 32, 50) : random_other();
          push(s[0], s[1], s[2], s[3]);
        end
        quiesce();
        for (int a = 0; a < 48; a++) begin
          read_reg(10'(a), value);
        end
        cycles(300);
        read_reg(REG_VIOLS, value);
        if (value != 0) fail($sformatf("violation count %0d after both resets", value));
        read_reg(REG_FLAGS, value);
        if (value[2:0] != 3'b100) fail($sformatf("flags %03b after both resets, expected 100", value[2:0]));

        // Configured again, memory is the L2 image and registers are 0
        configure(standard_config());
        for (int k = 0; k < 40; k++)
          push(load(CL_LOAD_REPORT, 6'(urand(64)), address(BASE0, urand(6), 90 + urand(2), urand(8), urand(32))),
               alu(CL_ALU_REPORT, 6'(urand(64)), 6'(urand(64)), 6'(urand(64))));
        quiesce();
      end
    endtask

    // 11. Two stores per bundle, and hits after a miss
    // More than four failed write-backs while viol_ready is low. Every way
    // of one set in each of the eight banks holds a dirty line of the
    // write-error region; twelve reported alu records fill the violation
    // queue and stall commit, and eight loads to a new line of that set
    // evict eight dirty lines, each answered with an error three cycles
    // after its W beat. Once viol_ready rises, each failed eviction must
    // have its bus record, in the order of the B responses.
    task automatic evict_errors_held();
      bit [95:0] s[4];
      int errors_before;
      int records_before;
      l2_latency_min   = 3;
      l2_latency_max   = 3;
      l2_ready_percent = 100;

      for (int round = 0; round < 2; round++) begin
        int set;
        set = 40 + round;
        for (int t = 0; t < 4; t++)
          for (int half = 0; half < 2; half++) begin
            for (int b = 0; b < 4; b++) s[b] = store(4'(CL_STORE_1 + b), 6'd0, address(BASE3, t, set, 4 * half + b, 1 + b));
            push(s[0], s[1], s[2], s[3]);
          end
        quiesce();

        errors_before  = l2_write_errors;
        records_before = evict_record_order.size();
        evict_error_order.delete();
        viol_ready_percent = 0;
        for (int k = 0; k < 3; k++) begin
          for (int i = 0; i < 4; i++) s[i] = alu(CL_ALU_REPORT, 6'(urand(8)), 6'(urand(8)), 6'(urand(8)));
          push(s[0], s[1], s[2], s[3]);
        end
        for (int half = 0; half < 2; half++) begin
          for (int b = 0; b < 4; b++) s[b] = load(CL_QUIET, 6'd0, address(BASE0, 4, set, 4 * half + b, 0));
          push(s[0], s[1], s[2], s[3]);
        end
        cycles(3000);
        viol_ready_percent = 100;
        quiesce();

        if (l2_write_errors - errors_before != 8)
          fail($sformatf("round %0d: %0d of 8 evictions failed", round, l2_write_errors - errors_before));
        if (evict_record_order.size() - records_before != evict_error_order.size())
          fail($sformatf("round %0d: %0d eviction bus records for %0d failed evictions", round,
                         evict_record_order.size() - records_before, evict_error_order.size()));
        else
          foreach (evict_error_order[i])
            if (evict_record_order[records_before + i] != evict_error_order[i]) begin
              fail($sformatf("round %0d: eviction bus record %0d names line %09h, the B response came for %09h", round, i,
                             evict_record_order[records_before + i], evict_error_order[i]));
              break;
            end
      end
    endtask

    // rst_n falling between two clk edges while a bundle is offered and
    // trace_ready is high: no bundle may be taken at the next edge. The
    // monitor fails on trace_ready at any edge with rst_n low; this counts
    // the handshakes as well.
    task automatic reset_trace_edge();
      real offsets[4] = '{0.4, 0.1, 0.625, 1.0};
      reset_edge_handshakes = 0;
      for (int k = 0; k < 12; k++) begin
        longint start_cycle;
        trace_q.delete();
        for (int n = 0; n < 40; n++)
          push(alu(CL_QUIET, 6'(urand(8)), 6'(urand(8)), 6'(urand(8))),
               load(CL_QUIET, 6'd0, address(BASE0, urand(4), 60 + k, urand(8), urand(32))));
        start_cycle = cycle;
        do begin
          @(posedge clk);
          if (cycle - start_cycle > 2000) begin
            fail("no cycle with a bundle offered and trace_ready high");
            break;
          end
        end while (!(trace_valid && trace_ready && trace_q.size() > 2));
        cycles(k % 3);
        #(offsets[k % 4]);
        rst_n = 1'b0;
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        trace_q.delete();
        wait_trace_ready(2000);
        quiesce();
      end
      if (reset_edge_handshakes != 0)
        fail($sformatf("%0d of 12 resets took a bundle at a clk edge with rst_n low", reset_edge_handshakes));
    endtask

    task automatic run_two_stores();
      int  first, last;
      real rate;
      start(standard_config());
      warm(BASE0, 16, 3);

      first = bundles_accepted;
      for (int k = 0; k < 400; k++)
        push(store(CL_STORE_COPY, 6'(urand(64)), address(BASE0, 0, 3 + (k / 4) % 16, (2 * k) % 8, urand(32))),
             store(4'(CL_STORE_1 + k % 4), 6'd0, address(BASE0, 0, 3 + (k / 4 + 5) % 16, (2 * k + 1) % 8, urand(32))),
             alu(CL_ALU_REPORT, 6'(urand(64)), 6'(urand(64)), 6'(urand(64))));
      wait_accepted();
      last = bundles_accepted - 1;
      rate = rate_over(first + 32, last - 32);
      $display("FIGURE two_store_rate %.3f", rate);
      if (rate < 2.0) fail($sformatf("two stores per bundle ran at %.3f lookups per cycle, under 2.0", rate));
      quiesce();

      // Continuous hits with one miss in the middle
      l2_latency_min = 40;
      l2_latency_max = 40;
      for (int k = 0; k < 300; k++) begin
        if (k == 40)
          push(load(CL_LOAD_REPORT, 6'd1, address(BASE0, 1, 3, 0, 0)),
               load(CL_QUIET, 6'd2, address(BASE0, 0, 4, 1, 0)));
        else
          push(load(CL_LOAD_REPORT, 6'(1 + urand(60)), address(BASE0, 0, 3 + (k / 4) % 16, (2 * k) % 8, urand(32))),
               load(CL_QUIET, 6'(1 + urand(60)), address(BASE0, 0, 3 + (k / 4 + 7) % 16, (2 * k + 1) % 8, urand(32))));
      end
      quiesce();
      if (qualified == 0) fail("no hit bundle qualified for the latency check");
    endtask

    // 12. Random mix
    function automatic config_t random_config();
      config_t cfg;
      cfg = standard_config();
      for (int c = 0; c < 16; c++) begin
        cfg.rule[c] = 32'(rng64()) & 32'h003F_FFFF;
        if (chance(35)) cfg.rule[c][22] = 1'b1;
        if (chance(50)) cfg.rule[c][11:0] = 12'(cfg.rule[c][11:0] & 12'(rng64()));
      end
      cfg.region[1].shift = 5'(urand(2) == 0 ? urand(2) : 3 + urand(4));
      cfg.region[2].enable = 1'b0;
      cfg.region[3].enable = 1'b0;
      return cfg;
    endfunction

    task automatic run_random();
      start(random_config());
      l2_latency_min = 1 + urand(10);
      l2_latency_max = l2_latency_min + urand(60);
      l2_ready_percent = 50 + urand(51);
      viol_ready_percent = 60 + urand(41);
      trace_gap_percent = urand(30);
      for (int round = 0; round < 3; round++) begin
        for (int k = 0; k < 500; k++) begin
          bit [95:0] s[4];
          for (int i = 0; i < 4; i++) begin
            int pick;
            pick = urand(10);
            if (pick < 4) s[i] = random_memory_op(BASE0, 6, 3, urand(2) * 100, 8, 32, 45);
            else if (pick < 5) s[i] = random_memory_op(BASE1, 3, 2, 0, 8, 32, 45);
            else if (pick < 6) s[i] = slot(chance(50) ? KIND_LOAD : KIND_STORE, 4'(urand(16)), 6'(urand(8)), 6'(urand(8)),
                                           6'(urand(8)), 2'(urand(4)), OUTSIDE + 48'(urand(4096)) * 8);
            else s[i] = random_other();
          end
          push(s[0], s[1], s[2], s[3]);
        end
        quiesce();
        if (round < 2) configure(random_config());
      end
      viol_ready_percent = 100;
      check_status();
    endtask

  endclass

  mtu_tb_bench bench;

  // ===========================================================================
  // Port activity, clk domain
  // ===========================================================================

  initial begin
    bench = new;
    model = new;
    cycle = 0;
    release_cycle = -1000;
    last_axi_busy = -1000;
    last_ready_low = -1000;
    last_port_idle = -1000;
    last_activity = 0;
    in_reset = 1'b0;
    errors = 0;
    bundles_accepted = 0;
    bundles_evaluated = 0;
    records_total = 0;
    qualified = 0;
    worst_latency = 0;
    switch_pending = 1'b0;
    live_invalid = 1'b0;
    applies_seen = 0;
    next_id = 20'h1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Reset of the clk domain
    if (!rst_n) begin
      // AXI and trace_ready are gated at once; viol_valid is registered and may last one more edge
      if (axi_arvalid || axi_awvalid || axi_wvalid || axi_rready || axi_bready)
        bench.fail("AXI valid or ready high during rst_n");
      if (trace_valid && trace_ready) reset_edge_handshakes++;
      if (trace_ready) bench.fail($sformatf("trace_ready high at a clk edge with rst_n low (%0s edge of the reset)",
                                            in_reset ? "a later" : "the first"));
      if (in_reset && viol_valid) bench.fail("viol_valid high during rst_n");
      if (!in_reset) begin
        pending_q.delete();
        expect_q.delete();
        expect_info_q.delete();
        expect_first_q.delete();
        bus_expected.delete();
        bus_optional.delete();
        history.delete();
        l2_evict_errors.delete();
        model.clear();
        switch_pending = 1'b0;
      end
      in_reset = 1'b1;
      records_since_reset = 0;
      bus_records_since_reset = 0;
      evict_error_order.delete();
      evict_record_order.delete();
    end else if (in_reset) begin
      in_reset = 1'b0;
      release_cycle = cycle;
      ready_seen = 1'b0;
      // The reload brings the shadow set, or waits for the next apply when it is half written
      if (u_ring.shadow_dirty) begin
        live_invalid = 1'b1;
      end else begin
        live_invalid = 1'b0;
        model.live = config_from_shadow(u_ring.shadow);
      end
    end

    // The AXI port leaves reset through its own synchronizer, at the second
    // clk edge after rst_n rises, and from then on takes every R and B beat
    if (rst_n && !in_reset) begin
      if (cycle - release_cycle < 2) begin
        if (axi_arvalid || axi_awvalid || axi_wvalid || axi_rready || axi_bready)
          bench.fail($sformatf("AXI valid or ready high at clk edge %0d after rst_n rose, before the reset synchronizer released",
                               cycle - release_cycle + 1));
      end else if (!axi_rready || !axi_bready) begin
        bench.fail("axi_rready or axi_bready low out of reset");
      end
    end

    if (rst_n && !in_reset && trace_ready && !ready_seen) begin
      ready_seen = 1'b1;
      first_ready_cycle = cycle;
    end

    // Applies seen on the ring
    if (u_ring.applies != applies_seen) begin
      applies_seen = u_ring.applies;
      if (live_invalid) begin
        model.live = u_ring.applied_config;
        live_invalid = 1'b0;
      end else begin
        if (switch_pending) bench.fail("bench: an apply came before the previous one was resolved");
        next_config = u_ring.applied_config;
        switch_pending = 1'b1;
        switch_deadline = 64'h7FFF_FFFF_FFFF_FFFF;
      end
    end

    // Trace port
    if (trace_valid && trace_ready && rst_n) begin
      bench.accept_bundle(trace_data);
      void'(trace_q.pop_front());
      last_activity = cycle;
    end
    if (trace_valid && !trace_ready && trace_q.size() > 0) begin
      trace_valid <= 1'b1;
      trace_data  <= trace_q[0];
    end else if (trace_q.size() > 0 && !port_chance(trace_gap_percent)) begin
      trace_valid <= 1'b1;
      trace_data  <= trace_q[0];
    end else begin
      trace_valid <= 1'b0;
    end

    // Violation port
    if (viol_valid && viol_ready && rst_n) begin
      bench.check_record(viol_data);
      last_activity = cycle;
    end
    if (!(viol_valid && viol_ready)) last_port_idle = cycle;
    if (!viol_ready) last_ready_low = cycle;
    viol_ready <= port_chance(viol_ready_percent);

    // Eviction errors reported by the L2
    while (l2_evict_errors.size() > 0) begin
      bit [35:0] line;
      line = l2_evict_errors.pop_front();
      evict_error_order.push_back(line);
      bus_expected.push_back({1'b1, 1'b0, 6'd0, 20'd0, line});
      model.forget_line(line);
    end

    // AXI line addresses
    if (rst_n && axi_arvalid && axi_arready) read_lines.push_back(axi_araddr[39:4]);
    if (rst_n && axi_awvalid && axi_awready) write_lines.push_back(axi_awaddr[39:4]);

    if (l2_busy) begin
      last_axi_busy = cycle;
      last_activity = cycle;
    end
    viol_history[int'(cycle % 1024)] = records_since_reset;
  end

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    @(posedge clk);
    bench.cycles(4);
    case (test_name)
      "workload":     bench.run_workload();
      "misses":       bench.run_misses();
      "forwarding":   bench.run_forwarding();
      "same_line":    bench.run_same_line();
      "backpressure": bench.run_backpressure();
      "axi_errors":   bench.run_axi_errors();
      "ring":         bench.run_ring();
      "reset_clk":    bench.run_reset_clk();
      "reset_ring":   bench.run_reset_ring();
      "reset_both":   bench.run_reset_both();
      "two_stores":   bench.run_two_stores();
      "random":       bench.run_random();
      default:        bench.fail($sformatf("unknown test %s", test_name));
    endcase
    bench.finish_run();
  end

  // Watchdog
  initial begin
    while (cycle < WATCHDOG_CYCLES) @(posedge clk);
    bench.fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, WATCHDOG_CYCLES));
    bench.finish_run();
  end

endmodule
