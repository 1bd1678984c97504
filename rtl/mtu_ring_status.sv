// =============================================================================
// mtu_ring_status.sv
// Event counters and status snapshot source
// =============================================================================

module mtu_ring_status (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,

  input  logic [7:0]   evt_hit,
  input  logic [7:0]   evt_miss,
  input  logic [7:0]   evt_evict,
  input  logic [2:0]   viol_written,
  input  logic         bus_written,
  input  logic         live_loaded,

  // Snapshot handshake
  output logic         stat_req,
  input  logic         stat_ack,
  output logic [160:0] stat_data
);

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  function automatic logic [3:0] count_ones(input logic [7:0] pulses);
    logic [3:0] total;
    total = '0;
    for (int b = 0; b < 8; b++) begin
      total = total + 4'(pulses[b]);
    end
    return total;
  endfunction

  // ---------------------------------------------------------------------------
  // Event capture
  // ---------------------------------------------------------------------------
  // The bank pulses cross the whole top, so they are registered on arrival
  // and counted one cycle later.
  logic [7:0] hit_q;
  logic [7:0] miss_q;
  logic [7:0] evict_q;
  logic [2:0] viol_q;
  logic       bus_q;

  logic [3:0] hit_step;
  logic [3:0] miss_step;
  logic [3:0] evict_step;
  logic [2:0] viol_step;
  logic       bus_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q      <= '0;
      miss_q     <= '0;
      evict_q    <= '0;
      viol_q     <= '0;
      bus_q      <= 1'b0;
      hit_step   <= '0;
      miss_step  <= '0;
      evict_step <= '0;
      viol_step  <= '0;
      bus_step   <= 1'b0;
    end else begin
      hit_q      <= evt_hit;
      miss_q     <= evt_miss;
      evict_q    <= evt_evict;
      viol_q     <= viol_written;
      bus_q      <= bus_written;
      hit_step   <= count_ones(hit_q);
      miss_step  <= count_ones(miss_q);
      evict_step <= count_ones(evict_q);
      viol_step  <= viol_q;
      bus_step   <= bus_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  logic [31:0] hits;
  logic [31:0] misses;
  logic [31:0] evictions;
  logic [31:0] violations;
  logic [31:0] bus_errors;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hits       <= '0;
      misses     <= '0;
      evictions  <= '0;
      violations <= '0;
      bus_errors <= '0;
    end else begin
      hits       <= hits + 32'(hit_step);
      misses     <= misses + 32'(miss_step);
      evictions  <= evictions + 32'(evict_step);
      violations <= violations + 32'(viol_step);
      bus_errors <= bus_errors + 32'(bus_step);
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot handshake
  // ---------------------------------------------------------------------------
  // After rst_n the ring side can still see the old request for up to three
  // ring_clk edges and read the held snapshot, so the first reload of the
  // snapshot waits 32 clk cycles (40 ns).
  logic [4:0] settle_count;
  logic       settled;
  logic       snapshot;

  assign settled  = &settle_count;
  assign snapshot = settled && !stat_req && !stat_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_req <= 1'b0;
    end else if (snapshot) begin
      stat_req <= 1'b1;
    end else if (stat_ack) begin
      stat_req <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot register
  // ---------------------------------------------------------------------------
  // Not reset, because it must hold still while the ring side may read it
  logic snapshot_clk;

  mtu_clock_gate u_snapshot_gate (
    .clk     (clk),
    .enable  (snapshot),
    .scan_en (scan_mode),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    stat_data <= {live_loaded, bus_errors, violations, evictions, misses, hits};
  end

endmodule
