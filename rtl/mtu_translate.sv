// =============================================================================
// mtu_translate.sv
// Region match, shift and offset for both lanes
// =============================================================================

module mtu_translate
  import mtu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [511:0]      cfg_regions,

  input  logic              stage_load,
  input  logic [1:0]        lane_present,
  input  logic [1:0][40:0]  lane_block,
  input  issue_t            issue,

  output lanes_t            lanes_next,
  output lanes_t            lanes
);

  // ---------------------------------------------------------------------------
  // Region match, ahead of E1
  // ---------------------------------------------------------------------------
  logic [1:0]       match_hit;
  logic [1:0][1:0]  match_region;
  logic [1:0][40:0] match_diff;

  logic [1:0][4:0]  match_shift;
  logic [1:0][35:0] match_offset;

  logic [1:0]       e1_hit;
  logic [1:0][40:0] e1_diff;
  logic [1:0][4:0]  e1_shift;
  logic [1:0][35:0] e1_offset;

  for (genvar l = 0; l < 2; l++) begin : g_match
    mtu_translate_match u_match (
      .cfg_regions (cfg_regions),
      .block       (lane_block[l]),
      .hit         (match_hit[l]),
      .region      (match_region[l]),
      .diff        (match_diff[l])
    );
  end

  // Shift and offset of the chosen region are picked here rather than at
  // E2. The live set changes only while the pipeline is empty, so the
  // registered copies always match the set in use.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      match_shift[l]  = cfg_regions[128*match_region[l] + REGION_SHIFT +: 5];
      match_offset[l] = cfg_regions[128*match_region[l] + REGION_OFFSET +: 36];
      if (match_shift[l] < 5'd2) begin
        match_shift[l] = 5'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      e1_hit    <= match_hit & lane_present;
      e1_diff   <= match_diff;
      e1_shift  <= match_shift;
      e1_offset <= match_offset;
    end
  end

  // ---------------------------------------------------------------------------
  // Shift and offset
  // ---------------------------------------------------------------------------
  logic [1:0][4:0]      lane_shift;
  logic [1:0][35:0]     lane_offset;
  logic [1:0][47:0]     lane_scaled;
  logic [1:0][40:0]     lane_nibble_addr;
  logic [1:0][3:0][4:0] lane_nibble;
  logic [1:0][3:0][6:0] low_scaled;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_shift[l]  = e1_shift[l];
      lane_offset[l] = e1_offset[l];

      lane_scaled[l]      = {e1_diff[l], 7'b0} >> lane_shift[l];
      lane_nibble_addr[l] = {lane_offset[l], 5'b0} + lane_scaled[l][40:0];

      // Low address bits add without carry, because the block part is
      // a multiple of 2^(7-shift) nibbles
      for (int i = 0; i < 4; i++) begin
        low_scaled[l][i]     = issue.addr_low[i] >> lane_shift[l];
        lane_nibble[l][i]    = lane_nibble_addr[l][4:0] | low_scaled[l][i][4:0];
      end
    end
  end

  always_comb begin
    lanes_next = '0;
    lanes_next.valid        = issue.valid;
    lanes_next.slot         = issue.slot;
    lanes_next.seq          = issue.seq;
    lanes_next.sq_start     = issue.sq_start;
    lanes_next.lane_valid   = issue.lane_valid;
    lanes_next.lane_hit     = issue.lane_valid & e1_hit;
    lanes_next.lane_use     = issue.lane_use;
    lanes_next.lane_request = issue.lane_request;
    lanes_next.memory       = issue.memory;
    lanes_next.store        = issue.store;
    lanes_next.store_rank   = issue.store_rank;

    for (int l = 0; l < 2; l++) begin
      lanes_next.lane_line[l] = lane_nibble_addr[l][40:5];
    end

    for (int i = 0; i < 4; i++) begin
      if (issue.lane_use[1][i]) begin
        lanes_next.nibble[i]       = lane_nibble[1][i];
        lanes_next.pair[i]         = issue.size_double[i] & (lane_shift[1] == 5'd2) & e1_hit[1];
        lanes_next.store_writes[i] = issue.store_writes[i] & e1_hit[1];
      end else begin
        lanes_next.nibble[i]       = lane_nibble[0][i];
        lanes_next.pair[i]         = issue.size_double[i] & (lane_shift[0] == 5'd2) & e1_hit[0];
        lanes_next.store_writes[i] = issue.store_writes[i] & e1_hit[0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // E2 register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes.valid <= 1'b0;
    end else if (stage_load) begin
      lanes.valid <= lanes_next.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      lanes.slot         <= lanes_next.slot;
      lanes.seq          <= lanes_next.seq;
      lanes.sq_start     <= lanes_next.sq_start;
      lanes.lane_valid   <= lanes_next.lane_valid;
      lanes.lane_hit     <= lanes_next.lane_hit;
      lanes.lane_line    <= lanes_next.lane_line;
      lanes.lane_use     <= lanes_next.lane_use;
      lanes.lane_request <= lanes_next.lane_request;
      lanes.nibble       <= lanes_next.nibble;
      lanes.pair         <= lanes_next.pair;
      lanes.memory       <= lanes_next.memory;
      lanes.store        <= lanes_next.store;
      lanes.store_writes <= lanes_next.store_writes;
      lanes.store_rank   <= lanes_next.store_rank;
    end
  end

endmodule
