// =============================================================================
// mtu_top.sv
// Metadata translation and cache engine, eight bank partitions
// =============================================================================

module mtu_top
  import mtu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  // Trace
  input  logic          trace_valid,
  output logic          trace_ready,
  input  logic [383:0]  trace_data,

  // Violations
  output logic          viol_valid,
  input  logic          viol_ready,
  output logic [63:0]   viol_data,

  // AXI4 manager
  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [2:0]    axi_awid,
  output logic [39:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic [2:0]    axi_awsize,
  output logic [1:0]    axi_awburst,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [127:0]  axi_wdata,
  output logic [15:0]   axi_wstrb,
  output logic          axi_wlast,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [2:0]    axi_bid,
  input  logic [1:0]    axi_bresp,
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [2:0]    axi_arid,
  output logic [39:0]   axi_araddr,
  output logic [7:0]    axi_arlen,
  output logic [2:0]    axi_arsize,
  output logic [1:0]    axi_arburst,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [2:0]    axi_rid,
  input  logic [127:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,

  // Register ring
  input  logic          ring_in_valid,
  input  logic [47:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [47:0]   ring_out_data,

  // Test
  input  logic          scan_en,
  input  logic          scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [43:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [43:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  logic rst_sync_n;

  mtu_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Internal nets
  // ---------------------------------------------------------------------------
  logic [511:0]               cfg_rules;
  logic [511:0]               cfg_regions;
  logic                       cfg_hold;
  logic                       core_idle;

  logic                       hold_next;
  logic [BANKS-1:0]           bank_one_next;
  logic [BANKS-1:0]           bank_two_next;
  logic                       banks_ready;
  logic                       alloc;
  trace_slot_t [3:0]          alloc_slot;
  plan_t                      alloc_plan;
  logic [3:0]                 alloc_writes;
  logic [1:0]                 lane_present;
  logic [1:0][40:0]           lane_block;
  issue_t                     issue;
  logic                       ready_state;
  logic                       intake_idle;

  lanes_t                     lanes_next;
  lanes_t                     lanes;
  lanes_t                     lane3;
  logic [3:0][1:0]            fwd_valid;
  logic [3:0][1:0][4:0]       fwd_ptr;

  logic [3:0]                 bq_tail;
  logic [3:0]                 bq_free;
  logic                       bq_slot_free;
  logic                       bq_empty;
  logic [1:0]                 next_valid;
  bundle_t [1:0]              next_bundle;
  logic                       next_done;
  logic [3:0][3:0]            head_bank_mem;
  logic [3:0][3:0]            head_bank_primary;
  bundle_t                    head_bundle;
  logic                       commit_next;

  logic [4:0]                 sq_tail;
  logic [4:0]                 sq_free;
  logic [4:1]                 sq_free_for;
  logic [1:0]                 sq_retire;
  logic                       sq_empty;
  logic [3:0]                 commit_store;
  logic [3:0][4:0]            commit_ptr;
  logic [3:0][3:0]            commit_tag;
  logic [SQ_DEPTH-1:0][3:0]   entry_tag;
  logic [SQ_DEPTH-1:0][1:0]   entry_slot;
  logic                       drain_valid;
  logic [BANKS-1:0]           drain_bank_select;
  bank_request_t              drain_request;
  logic                       drain_go;
  logic                       drain_error_valid_next;
  logic [35:0]                drain_error_line;
  logic [19:0]                drain_error_ident;
  logic                       drain_error_take_next;
  logic                       queues_empty;

  logic [2:0]                 viol_written;
  logic                       bus_written;
  logic                       bus_err_valid;
  logic [35:0]                bus_err_line;
  logic [2:0]                 bus_err_waiting;

  // Bank side
  logic [BANKS-1:0]           req_valid;
  bank_request_t [BANKS-1:0]  req;
  logic [BANKS-1:0]           req_credit;
  logic [BANKS-1:0]           rsp_valid;
  logic [BANKS-1:0][5:0]      rsp_id;
  logic [BANKS-1:0]           rsp_store_done;
  logic [BANKS-1:0][31:0]     rsp_tag;
  logic [BANKS-1:0]           rsp_error;
  logic [BANKS-1:0]           fill_req_valid;
  logic [BANKS-1:0]           fill_req_ready;
  logic [BANKS*36-1:0]        fill_req_line;
  logic [BANKS-1:0]           axi_fill_valid;
  logic [127:0]               axi_fill_data;
  logic [BANKS-1:0]           axi_fill_error;
  logic [BANKS-1:0]           fill_valid;
  logic [3:0][127:0]          fill_data;
  logic [BANKS-1:0]           fill_error;
  logic [BANKS-1:0]           evict_valid;
  logic [BANKS-1:0]           evict_grant;
  logic [BANKS*36-1:0]        evict_line;
  logic [BANKS*128-1:0]       evict_data;
  logic [BANKS-1:0]           evict_done;
  logic [BANKS-1:0]           evict_error;
  logic [BANKS-1:0]           evt_hit;
  logic [BANKS-1:0]           evt_miss;
  logic [BANKS-1:0]           evt_evict;

  // ---------------------------------------------------------------------------
  // Intake, E0 and E1
  // ---------------------------------------------------------------------------
  mtu_intake u_intake (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .rst_port_n   (rst_n),
    .scan_mode    (scan_mode),
    .trace_valid  (trace_valid),
    .trace_ready  (trace_ready),
    .trace_data   (trace_data),
    .cfg_hold     (cfg_hold),
    .banks_ready  (banks_ready),
    .cfg_rules    (cfg_rules),
    .hold_next    (hold_next),
    .bq_tail      (bq_tail),
    .bq_free      (bq_free),
    .bq_slot_free (bq_slot_free),
    .commit_next  (commit_next),
    .sq_tail      (sq_tail),
    .sq_free      (sq_free),
    .sq_free_for  (sq_free_for),
    .sq_retire    (sq_retire),
    .alloc        (alloc),
    .alloc_slot   (alloc_slot),
    .alloc_plan   (alloc_plan),
    .alloc_writes (alloc_writes),
    .lane_present (lane_present),
    .lane_block   (lane_block),
    .issue        (issue),
    .ready_state  (ready_state),
    .idle         (intake_idle)
  );

  // ---------------------------------------------------------------------------
  // Translation, E1 and E2
  // ---------------------------------------------------------------------------
  mtu_translate u_translate (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .cfg_regions   (cfg_regions),
    .bank_one_next (bank_one_next),
    .bank_two_next (bank_two_next),
    .hold_next     (hold_next),
    .lane_present  (lane_present),
    .lane_block    (lane_block),
    .issue         (issue),
    .lanes_next    (lanes_next),
    .lanes         (lanes)
  );

  // ---------------------------------------------------------------------------
  // Credit check and spine queues, E3
  // ---------------------------------------------------------------------------
  mtu_xbar u_xbar (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .lanes             (lanes),
    .hold_next         (hold_next),
    .bank_one_next     (bank_one_next),
    .bank_two_next     (bank_two_next),
    .drain_valid       (drain_valid),
    .drain_request     (drain_request),
    .drain_bank_select (drain_bank_select),
    .drain_go          (drain_go),
    .req_valid         (req_valid),
    .req               (req),
    .req_credit        (req_credit),
    .banks_ready       (banks_ready),
    .queues_empty      (queues_empty)
  );

  // ---------------------------------------------------------------------------
  // Store queue
  // ---------------------------------------------------------------------------
  mtu_store_queue u_store_queue (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .alloc             (alloc),
    .alloc_slot        (alloc_slot),
    .alloc_plan        (alloc_plan),
    .tail              (sq_tail),
    .free              (sq_free),
    .free_for          (sq_free_for),
    .retire            (sq_retire),
    .hold_next         (hold_next),
    .lanes_next        (lanes_next),
    .lanes             (lanes),
    .lane3             (lane3),
    .fwd_valid         (fwd_valid),
    .fwd_ptr           (fwd_ptr),
    .commit_next       (commit_next),
    .commit_store      (commit_store),
    .commit_ptr        (commit_ptr),
    .commit_tag        (commit_tag),
    .entry_tag         (entry_tag),
    .entry_slot        (entry_slot),
    .drain_valid       (drain_valid),
    .drain_request     (drain_request),
    .drain_bank_select (drain_bank_select),
    .drain_go          (drain_go),
    .rsp_valid         (rsp_valid),
    .rsp_store_done    (rsp_store_done),
    .rsp_id            (rsp_id),
    .rsp_error         (rsp_error),
    .error_valid_next  (drain_error_valid_next),
    .error_line        (drain_error_line),
    .error_ident       (drain_error_ident),
    .error_take_next   (drain_error_take_next),
    .empty             (sq_empty)
  );

  // ---------------------------------------------------------------------------
  // Bundle queue, E4 to E7
  // ---------------------------------------------------------------------------
  mtu_bundle_queue u_bundle_queue (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .alloc             (alloc),
    .alloc_slot        (alloc_slot),
    .alloc_plan        (alloc_plan),
    .alloc_writes      (alloc_writes),
    .alloc_sq_start    (sq_tail),
    .tail              (bq_tail),
    .free              (bq_free),
    .slot_free         (bq_slot_free),
    .lane3             (lane3),
    .fwd_valid         (fwd_valid),
    .fwd_ptr           (fwd_ptr),
    .rsp_valid         (rsp_valid),
    .rsp_store_done    (rsp_store_done),
    .rsp_id            (rsp_id),
    .rsp_tag           (rsp_tag),
    .rsp_error         (rsp_error),
    .commit_next       (commit_next),
    .next_valid        (next_valid),
    .next_bundle       (next_bundle),
    .next_done         (next_done),
    .head_bundle       (head_bundle),
    .head_bank_mem     (head_bank_mem),
    .head_bank_primary (head_bank_primary),
    .empty             (bq_empty)
  );

  // ---------------------------------------------------------------------------
  // Policy, E7 and E8
  // ---------------------------------------------------------------------------
  mtu_policy u_policy (
    .clk                    (clk),
    .rst_n                  (rst_sync_n),
    .cfg_rules              (cfg_rules),
    .next_valid             (next_valid),
    .next_bundle            (next_bundle),
    .next_done              (next_done),
    .head_bundle            (head_bundle),
    .head_bank_mem          (head_bank_mem),
    .head_bank_primary      (head_bank_primary),
    .commit_next            (commit_next),
    .entry_tag              (entry_tag),
    .entry_slot             (entry_slot),
    .commit_store           (commit_store),
    .commit_ptr             (commit_ptr),
    .commit_tag             (commit_tag),
    .drain_error_valid_next (drain_error_valid_next),
    .drain_error_line       (drain_error_line),
    .drain_error_ident      (drain_error_ident),
    .drain_error_take_next  (drain_error_take_next),
    .bus_err_valid          (bus_err_valid),
    .bus_err_line           (bus_err_line),
    .bus_err_waiting        (bus_err_waiting),
    .viol_valid             (viol_valid),
    .viol_ready             (viol_ready),
    .viol_data              (viol_data),
    .viol_written           (viol_written),
    .bus_written            (bus_written)
  );

  // ---------------------------------------------------------------------------
  // Idle and event registers for the ring
  // ---------------------------------------------------------------------------
  // Idle also needs the port closed, so that no bundle can slip in at the
  // edge where the live set changes.
  logic [BANKS-1:0] evt_hit_q;
  logic [BANKS-1:0] evt_miss_q;
  logic [BANKS-1:0] evt_evict_q;
  logic [2:0]       viol_written_q;
  logic             bus_written_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      core_idle      <= 1'b0;
      evt_hit_q      <= '0;
      evt_miss_q     <= '0;
      evt_evict_q    <= '0;
      viol_written_q <= 3'd0;
      bus_written_q  <= 1'b0;
    end else begin
      core_idle      <= intake_idle & ~lanes.valid & ~ready_state & bq_empty & sq_empty & queues_empty;
      evt_hit_q      <= evt_hit;
      evt_miss_q     <= evt_miss;
      evt_evict_q    <= evt_evict;
      viol_written_q <= viol_written;
      bus_written_q  <= bus_written;
    end
  end

  mtu_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .scan_mode      (scan_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_hold       (cfg_hold),
    .core_idle      (core_idle),
    .cfg_rules      (cfg_rules),
    .cfg_regions    (cfg_regions),
    .evt_hit        (evt_hit_q),
    .evt_miss       (evt_miss_q),
    .evt_evict      (evt_evict_q),
    .viol_written   (viol_written_q),
    .bus_written    (bus_written_q)
  );

  // ---------------------------------------------------------------------------
  // AXI manager
  // ---------------------------------------------------------------------------
  mtu_axi_manager u_axi (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .rst_port_n     (rst_n),
    .scan_mode      (scan_mode),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_line  (fill_req_line),
    .fill_valid     (axi_fill_valid),
    .fill_data      (axi_fill_data),
    .fill_error     (axi_fill_error),
    .evict_valid    (evict_valid),
    .evict_grant    (evict_grant),
    .evict_line     (evict_line),
    .evict_data     (evict_data),
    .evict_done     (evict_done),
    .evict_error    (evict_error),
    .bus_err_valid  (bus_err_valid),
    .bus_err_line   (bus_err_line),
    .bus_err_waiting (bus_err_waiting),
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
    .axi_rlast      (axi_rlast)
  );

  // ---------------------------------------------------------------------------
  // Fill registers in the spine
  // ---------------------------------------------------------------------------
  // The fill is registered once more beside each column of two partitions,
  // because the AXI manager's own register is up to 590 um from their pins.
  // A column's data register loads only on a fill to one of its banks.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fill_valid <= '0;
      fill_error <= '0;
    end else begin
      fill_valid <= axi_fill_valid;
      fill_error <= axi_fill_error;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_fill_column
    always_ff @(posedge clk) begin
      if (axi_fill_valid[c] | axi_fill_valid[c + 4]) begin
        fill_data[c] <= axi_fill_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank partitions
  // ---------------------------------------------------------------------------
  mtu_bank u_bank0 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .req_valid      (req_valid[0]),
    .req_store      (req[0].store),
    .req_line       (req[0].line),
    .req_use        (req[0].use_mask),
    .req_nibble     (req[0].nibble),
    .req_pair       (req[0].pair),
    .req_tag        (req[0].tag),
    .req_id         (req[0].id),
    .req_credit     (req_credit[0]),
    .rsp_valid      (rsp_valid[0]),
    .rsp_id         (rsp_id[0]),
    .rsp_store_done (rsp_store_done[0]),
    .rsp_tag        (rsp_tag[0]),
    .rsp_error      (rsp_error[0]),
    .fill_req_valid (fill_req_valid[0]),
    .fill_req_ready (fill_req_ready[0]),
    .fill_req_line  (fill_req_line[0 +: 36]),
    .fill_valid     (fill_valid[0]),
    .fill_data      (fill_data[0]),
    .fill_error     (fill_error[0]),
    .evict_valid    (evict_valid[0]),
    .evict_grant    (evict_grant[0]),
    .evict_line     (evict_line[0 +: 36]),
    .evict_data     (evict_data[0 +: 128]),
    .evict_done     (evict_done[0]),
    .evict_error    (evict_error[0]),
    .evt_hit        (evt_hit[0]),
    .evt_miss       (evt_miss[0]),
    .evt_evict      (evt_evict[0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[0 +: 4]),
    .scan_out       (scan_out[0 +: 4])
  );

  mtu_bank u_bank1 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .req_valid      (req_valid[1]),
    .req_store      (req[1].store),
    .req_line       (req[1].line),
    .req_use        (req[1].use_mask),
    .req_nibble     (req[1].nibble),
    .req_pair       (req[1].pair),
    .req_tag        (req[1].tag),
    .req_id         (req[1].id),
    .req_credit     (req_credit[1]),
    .rsp_valid      (rsp_valid[1]),
    .rsp_id         (rsp_id[1]),
    .rsp_store_done (rsp_store_done[1]),
    .rsp_tag        (rsp_tag[1]),
    .rsp_error      (rsp_error[1]),
    .fill_req_valid (fill_req_valid[1]),
    .fill_req_ready (fill_req_ready[1]),
    .fill_req_line  (fill_req_line[36 +: 36]),
    .fill_valid     (fill_valid[1]),
    .fill_data      (fill_data[1]),
    .fill_error     (fill_error[1]),
    .evict_valid    (evict_valid[1]),
    .evict_grant    (evict_grant[1]),
    .evict_line     (evict_line[36 +: 36]),
    .evict_data     (evict_data[128 +: 128]),
    .evict_done     (evict_done[1]),
    .evict_error    (evict_error[1]),
    .evt_hit        (evt_hit[1]),
    .evt_miss       (evt_miss[1]),
    .evt_evict      (evt_evict[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[4 +: 4]),
    .scan_out       (scan_out[4 +: 4])
  );

  mtu_bank u_bank2 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .req_valid      (req_valid[2]),
    .req_store      (req[2].store),
    .req_line       (req[2].line),
    .req_use        (req[2].use_mask),
    .req_nibble     (req[2].nibble),
    .req_pair       (req[2].pair),
    .req_tag        (req[2].tag),
    .req_id         (req[2].id),
    .req_credit     (req_credit[2]),
    .rsp_valid      (rsp_valid[2]),
    .rsp_id         (rsp_id[2]),
    .rsp_store_done (rsp_store_done[2]),
    .rsp_tag        (rsp_tag[2]),
    .rsp_error      (rsp_error[2]),
    .fill_req_valid (fill_req_valid[2]),
    .fill_req_ready (fill_req_ready[2]),
    .fill_req_line  (fill_req_line[72 +: 36]),
    .fill_valid     (fill_valid[2]),
    .fill_data      (fill_data[2]),
    .fill_error     (fill_error[2]),
    .evict_valid    (evict_valid[2]),
    .evict_grant    (evict_grant[2]),
    .evict_line     (evict_line[72 +: 36]),
    .evict_data     (evict_data[256 +: 128]),
    .evict_done     (evict_done[2]),
    .evict_error    (evict_error[2]),
    .evt_hit        (evt_hit[2]),
    .evt_miss       (evt_miss[2]),
    .evt_evict      (evt_evict[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[8 +: 4]),
    .scan_out       (scan_out[8 +: 4])
  );

  mtu_bank u_bank3 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .req_valid      (req_valid[3]),
    .req_store      (req[3].store),
    .req_line       (req[3].line),
    .req_use        (req[3].use_mask),
    .req_nibble     (req[3].nibble),
    .req_pair       (req[3].pair),
    .req_tag        (req[3].tag),
    .req_id         (req[3].id),
    .req_credit     (req_credit[3]),
    .rsp_valid      (rsp_valid[3]),
    .rsp_id         (rsp_id[3]),
    .rsp_store_done (rsp_store_done[3]),
    .rsp_tag        (rsp_tag[3]),
    .rsp_error      (rsp_error[3]),
    .fill_req_valid (fill_req_valid[3]),
    .fill_req_ready (fill_req_ready[3]),
    .fill_req_line  (fill_req_line[108 +: 36]),
    .fill_valid     (fill_valid[3]),
    .fill_data      (fill_data[3]),
    .fill_error     (fill_error[3]),
    .evict_valid    (evict_valid[3]),
    .evict_grant    (evict_grant[3]),
    .evict_line     (evict_line[108 +: 36]),
    .evict_data     (evict_data[384 +: 128]),
    .evict_done     (evict_done[3]),
    .evict_error    (evict_error[3]),
    .evt_hit        (evt_hit[3]),
    .evt_miss       (evt_miss[3]),
    .evt_evict      (evt_evict[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[12 +: 4]),
    .scan_out       (scan_out[12 +: 4])
  );

  mtu_bank u_bank4 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .req_valid      (req_valid[4]),
    .req_store      (req[4].store),
    .req_line       (req[4].line),
    .req_use        (req[4].use_mask),
    .req_nibble     (req[4].nibble),
    .req_pair       (req[4].pair),
    .req_tag        (req[4].tag),
    .req_id         (req[4].id),
    .req_credit     (req_credit[4]),
    .rsp_valid      (rsp_valid[4]),
    .rsp_id         (rsp_id[4]),
    .rsp_store_done (rsp_store_done[4]),
    .rsp_tag        (rsp_tag[4]),
    .rsp_error      (rsp_error[4]),
    .fill_req_valid (fill_req_valid[4]),
    .fill_req_ready (fill_req_ready[4]),
    .fill_req_line  (fill_req_line[144 +: 36]),
    .fill_valid     (fill_valid[4]),
    .fill_data      (fill_data[0]),
    .fill_error     (fill_error[4]),
    .evict_valid    (evict_valid[4]),
    .evict_grant    (evict_grant[4]),
    .evict_line     (evict_line[144 +: 36]),
    .evict_data     (evict_data[512 +: 128]),
    .evict_done     (evict_done[4]),
    .evict_error    (evict_error[4]),
    .evt_hit        (evt_hit[4]),
    .evt_miss       (evt_miss[4]),
    .evt_evict      (evt_evict[4]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[16 +: 4]),
    .scan_out       (scan_out[16 +: 4])
  );

  mtu_bank u_bank5 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .req_valid      (req_valid[5]),
    .req_store      (req[5].store),
    .req_line       (req[5].line),
    .req_use        (req[5].use_mask),
    .req_nibble     (req[5].nibble),
    .req_pair       (req[5].pair),
    .req_tag        (req[5].tag),
    .req_id         (req[5].id),
    .req_credit     (req_credit[5]),
    .rsp_valid      (rsp_valid[5]),
    .rsp_id         (rsp_id[5]),
    .rsp_store_done (rsp_store_done[5]),
    .rsp_tag        (rsp_tag[5]),
    .rsp_error      (rsp_error[5]),
    .fill_req_valid (fill_req_valid[5]),
    .fill_req_ready (fill_req_ready[5]),
    .fill_req_line  (fill_req_line[180 +: 36]),
    .fill_valid     (fill_valid[5]),
    .fill_data      (fill_data[1]),
    .fill_error     (fill_error[5]),
    .evict_valid    (evict_valid[5]),
    .evict_grant    (evict_grant[5]),
    .evict_line     (evict_line[180 +: 36]),
    .evict_data     (evict_data[640 +: 128]),
    .evict_done     (evict_done[5]),
    .evict_error    (evict_error[5]),
    .evt_hit        (evt_hit[5]),
    .evt_miss       (evt_miss[5]),
    .evt_evict      (evt_evict[5]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[20 +: 4]),
    .scan_out       (scan_out[20 +: 4])
  );

  mtu_bank u_bank6 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .req_valid      (req_valid[6]),
    .req_store      (req[6].store),
    .req_line       (req[6].line),
    .req_use        (req[6].use_mask),
    .req_nibble     (req[6].nibble),
    .req_pair       (req[6].pair),
    .req_tag        (req[6].tag),
    .req_id         (req[6].id),
    .req_credit     (req_credit[6]),
    .rsp_valid      (rsp_valid[6]),
    .rsp_id         (rsp_id[6]),
    .rsp_store_done (rsp_store_done[6]),
    .rsp_tag        (rsp_tag[6]),
    .rsp_error      (rsp_error[6]),
    .fill_req_valid (fill_req_valid[6]),
    .fill_req_ready (fill_req_ready[6]),
    .fill_req_line  (fill_req_line[216 +: 36]),
    .fill_valid     (fill_valid[6]),
    .fill_data      (fill_data[2]),
    .fill_error     (fill_error[6]),
    .evict_valid    (evict_valid[6]),
    .evict_grant    (evict_grant[6]),
    .evict_line     (evict_line[216 +: 36]),
    .evict_data     (evict_data[768 +: 128]),
    .evict_done     (evict_done[6]),
    .evict_error    (evict_error[6]),
    .evt_hit        (evt_hit[6]),
    .evt_miss       (evt_miss[6]),
    .evt_evict      (evt_evict[6]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[24 +: 4]),
    .scan_out       (scan_out[24 +: 4])
  );

  mtu_bank u_bank7 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .req_valid      (req_valid[7]),
    .req_store      (req[7].store),
    .req_line       (req[7].line),
    .req_use        (req[7].use_mask),
    .req_nibble     (req[7].nibble),
    .req_pair       (req[7].pair),
    .req_tag        (req[7].tag),
    .req_id         (req[7].id),
    .req_credit     (req_credit[7]),
    .rsp_valid      (rsp_valid[7]),
    .rsp_id         (rsp_id[7]),
    .rsp_store_done (rsp_store_done[7]),
    .rsp_tag        (rsp_tag[7]),
    .rsp_error      (rsp_error[7]),
    .fill_req_valid (fill_req_valid[7]),
    .fill_req_ready (fill_req_ready[7]),
    .fill_req_line  (fill_req_line[252 +: 36]),
    .fill_valid     (fill_valid[7]),
    .fill_data      (fill_data[3]),
    .fill_error     (fill_error[7]),
    .evict_valid    (evict_valid[7]),
    .evict_grant    (evict_grant[7]),
    .evict_line     (evict_line[252 +: 36]),
    .evict_data     (evict_data[896 +: 128]),
    .evict_done     (evict_done[7]),
    .evict_error    (evict_error[7]),
    .evt_hit        (evt_hit[7]),
    .evt_miss       (evt_miss[7]),
    .evt_evict      (evt_evict[7]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[28 +: 4]),
    .scan_out       (scan_out[28 +: 4])
  );

  // Top chains are stitched by the flow
  assign scan_out[43:32] = '0;

endmodule
