// =============================================================================
// mtu_ring.sv
// Register ring with configuration and status crossings
// =============================================================================

module mtu_ring (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_mode,

  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  output logic         cfg_hold,
  input  logic         core_idle,
  output logic [511:0] cfg_rules,
  output logic [511:0] cfg_regions,

  input  logic [7:0]   evt_hit,
  input  logic [7:0]   evt_miss,
  input  logic [7:0]   evt_evict,
  input  logic [2:0]   viol_written,
  input  logic         bus_written
);

  // ---------------------------------------------------------------------------
  // ring_clk reset
  // ---------------------------------------------------------------------------
  logic ring_rst_sync_n;

  mtu_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Crossing signals
  // ---------------------------------------------------------------------------
  logic         cfg_req;
  logic         cfg_req_clk;
  logic         cfg_ack;
  logic         cfg_ack_ring;
  logic         live_loaded;
  logic         live_loaded_ring;
  logic         stat_req;
  logic         stat_req_ring;
  logic         stat_ack;
  logic         stat_ack_clk;
  logic [367:0] shadow_rules;
  logic [495:0] shadow_regions;
  logic [160:0] stat_data;

  // ring_clk to clk
  mtu_sync u_cfg_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_clk)
  );

  mtu_sync u_stat_ack_sync (
    .clk (clk),
    .d   (stat_ack),
    .q   (stat_ack_clk)
  );

  // clk to ring_clk
  mtu_sync u_cfg_ack_sync (
    .clk (ring_clk),
    .d   (cfg_ack),
    .q   (cfg_ack_ring)
  );

  mtu_sync u_live_loaded_sync (
    .clk (ring_clk),
    .d   (live_loaded),
    .q   (live_loaded_ring)
  );

  mtu_sync u_stat_req_sync (
    .clk (ring_clk),
    .d   (stat_req),
    .q   (stat_req_ring)
  );

  // ---------------------------------------------------------------------------
  // ring_clk domain
  // ---------------------------------------------------------------------------
  mtu_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack_ring),
    .live_loaded    (live_loaded_ring),
    .shadow_rules   (shadow_rules),
    .shadow_regions (shadow_regions),
    .stat_req       (stat_req_ring),
    .stat_ack       (stat_ack),
    .stat_data      (stat_data)
  );

  // ---------------------------------------------------------------------------
  // clk domain
  // ---------------------------------------------------------------------------
  mtu_ring_config u_config (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_mode      (scan_mode),
    .cfg_req        (cfg_req_clk),
    .cfg_ack        (cfg_ack),
    .live_loaded    (live_loaded),
    .shadow_rules   (shadow_rules),
    .shadow_regions (shadow_regions),
    .core_idle      (core_idle),
    .cfg_hold       (cfg_hold),
    .cfg_rules      (cfg_rules),
    .cfg_regions    (cfg_regions)
  );

  mtu_ring_status u_status (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_mode    (scan_mode),
    .evt_hit      (evt_hit),
    .evt_miss     (evt_miss),
    .evt_evict    (evt_evict),
    .viol_written (viol_written),
    .bus_written  (bus_written),
    .live_loaded  (live_loaded),
    .stat_req     (stat_req),
    .stat_ack     (stat_ack_clk),
    .stat_data    (stat_data)
  );

endmodule
