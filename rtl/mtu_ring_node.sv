// =============================================================================
// mtu_ring_node.sv
// Ring node, shadow registers and ring-side handshakes
// =============================================================================

module mtu_ring_node (
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  // Shadow set transfer
  output logic         cfg_req,
  input  logic         cfg_ack,
  input  logic         live_loaded,
  output logic [367:0] shadow_rules,
  output logic [495:0] shadow_regions,

  // Status snapshot
  input  logic         stat_req,
  output logic         stat_ack,
  input  logic [160:0] stat_data
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [9:0] ADDR_APPLY    = 10'h040;
  localparam logic [9:0] ADDR_HITS     = 10'h080;
  localparam logic [9:0] ADDR_MISSES   = 10'h081;
  localparam logic [9:0] ADDR_EVICTS   = 10'h082;
  localparam logic [9:0] ADDR_VIOLS    = 10'h083;
  localparam logic [9:0] ADDR_BUSERRS  = 10'h084;
  localparam logic [9:0] ADDR_FLAGS    = 10'h085;

  localparam logic [2:0] WORD_BASE_LO  = 3'd0;
  localparam logic [2:0] WORD_BASE_HI  = 3'd1;
  localparam logic [2:0] WORD_LIMIT_LO = 3'd2;
  localparam logic [2:0] WORD_LIMIT_HI = 3'd3;
  localparam logic [2:0] WORD_OFFS_LO  = 3'd4;
  localparam logic [2:0] WORD_OFFS_HI  = 3'd5;
  localparam logic [2:0] WORD_CONTROL  = 3'd6;

  // ---------------------------------------------------------------------------
  // Reset staging
  // ---------------------------------------------------------------------------
  // The shadow registers clear two ring_clk edges after the request flop, so
  // the request has been low for a full cycle even if the first reset edge
  // falls in a setup window. A copy made in the synchronizer delay after a
  // ring reset therefore still reads the held set, never a half-cleared one.
  logic [1:0] reset_delay;
  logic       shadow_rst_n;
  logic       active;

  always_ff @(posedge ring_clk) begin
    reset_delay <= {reset_delay[0], ring_rst_n};
  end

  assign shadow_rst_n = reset_delay[1];
  assign active       = ring_rst_n && shadow_rst_n;

  // ---------------------------------------------------------------------------
  // Frame decode
  // ---------------------------------------------------------------------------
  logic [3:0]  frame_hop;
  logic        frame_write;
  logic        frame_not_taken;
  logic [9:0]  frame_addr;
  logic [31:0] frame_data;

  assign frame_hop       = ring_in_data[47:44];
  assign frame_write     = ring_in_data[43];
  assign frame_not_taken = ring_in_data[42];
  assign frame_addr      = ring_in_data[41:32];
  assign frame_data      = ring_in_data[31:0];

  logic       frame_live;
  logic       for_node;
  logic       is_rule;
  logic       is_region;
  logic       is_apply;
  logic [1:0] region_index;
  logic [2:0] region_word;
  logic       shadow_target;
  logic       busy;
  logic       refused;
  logic       taken;
  logic       write_shadow;
  logic       apply;

  assign frame_live   = ring_in_valid && active;
  assign for_node     = frame_live && (frame_hop == 4'd0);
  assign is_rule      = frame_addr[9:4] == 6'd0;
  assign is_region    = (frame_addr[9:6] == 4'd0) && (frame_addr[5:3] >= 3'd2) && (frame_addr[5:3] <= 3'd5);
  assign is_apply     = frame_addr == ADDR_APPLY;
  assign region_index = 2'(frame_addr[5:3] - 3'd2);
  assign region_word  = frame_addr[2:0];

  assign shadow_target = is_rule || (is_region && (region_word != 3'd7));

  // Shadow and apply frames are refused while a transfer holds the set
  assign refused      = for_node && busy && (shadow_target || is_apply);
  assign taken        = for_node && !refused;
  assign write_shadow = taken && frame_write && shadow_target;
  assign apply        = taken && frame_write && is_apply;

  // ---------------------------------------------------------------------------
  // Rule table
  // ---------------------------------------------------------------------------
  logic [22:0] rule_q [16];

  always_ff @(posedge ring_clk) begin
    for (int c = 0; c < 16; c++) begin
      if (!shadow_rst_n) begin
        rule_q[c] <= '0;
      end else if (write_shadow && is_rule && (frame_addr[3:0] == 4'(c))) begin
        rule_q[c] <= frame_data[22:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Regions
  // ---------------------------------------------------------------------------
  logic [40:0] base_q   [4];
  logic [40:0] limit_q  [4];
  logic [35:0] offset_q [4];
  logic [4:0]  shift_q  [4];
  logic        enable_q [4];

  always_ff @(posedge ring_clk) begin
    for (int r = 0; r < 4; r++) begin
      if (!shadow_rst_n) begin
        base_q[r]   <= '0;
        limit_q[r]  <= '0;
        offset_q[r] <= '0;
        shift_q[r]  <= '0;
        enable_q[r] <= 1'b0;
      end else if (write_shadow && is_region && (region_index == 2'(r))) begin
        case (region_word)
          WORD_BASE_LO:  base_q[r][31:0]    <= frame_data;
          WORD_BASE_HI:  base_q[r][40:32]   <= frame_data[8:0];
          WORD_LIMIT_LO: limit_q[r][31:0]   <= frame_data;
          WORD_LIMIT_HI: limit_q[r][40:32]  <= frame_data[8:0];
          WORD_OFFS_LO:  offset_q[r][31:0]  <= frame_data;
          WORD_OFFS_HI:  offset_q[r][35:32] <= frame_data[3:0];
          WORD_CONTROL: begin
            enable_q[r] <= frame_data[0];
            shift_q[r]  <= frame_data[8:4];
          end
          default: ;
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shadow set toward the clk domain
  // ---------------------------------------------------------------------------
  for (genvar c = 0; c < 16; c++) begin : g_rule_out
    assign shadow_rules[23*c +: 23] = rule_q[c];
  end

  for (genvar r = 0; r < 4; r++) begin : g_region_out
    assign shadow_regions[124*r +: 124] = {enable_q[r], shift_q[r], offset_q[r], limit_q[r], base_q[r]};
  end

  // ---------------------------------------------------------------------------
  // Apply and reload transfer
  // ---------------------------------------------------------------------------
  // A reload waits for the next apply once the shadow set holds unapplied
  // writes, including one taken in the same cycle.
  logic shadow_dirty;
  logic reload;
  logic start;

  assign busy   = cfg_req || cfg_ack;
  assign reload = !live_loaded && !shadow_dirty && !write_shadow;
  assign start  = !busy && (apply || reload);

  always_ff @(posedge ring_clk) begin
    if (!active) begin
      cfg_req      <= 1'b0;
      shadow_dirty <= 1'b0;
    end else begin
      if (start) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack) begin
        cfg_req <= 1'b0;
      end

      if (apply) begin
        shadow_dirty <= 1'b0;
      end else if (write_shadow) begin
        shadow_dirty <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status snapshot
  // ---------------------------------------------------------------------------
  logic [160:0] status_q;

  always_ff @(posedge ring_clk) begin
    if (!active) begin
      stat_ack <= 1'b0;
      status_q <= '0;
    end else if (stat_req && !stat_ack) begin
      stat_ack <= 1'b1;
      status_q <= stat_data;
    end else if (!stat_req) begin
      stat_ack <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (is_rule) begin
      read_value = {9'd0, rule_q[frame_addr[3:0]]};
    end else if (is_region) begin
      case (region_word)
        WORD_BASE_LO:  read_value = base_q[region_index][31:0];
        WORD_BASE_HI:  read_value = {23'd0, base_q[region_index][40:32]};
        WORD_LIMIT_LO: read_value = limit_q[region_index][31:0];
        WORD_LIMIT_HI: read_value = {23'd0, limit_q[region_index][40:32]};
        WORD_OFFS_LO:  read_value = offset_q[region_index][31:0];
        WORD_OFFS_HI:  read_value = {28'd0, offset_q[region_index][35:32]};
        WORD_CONTROL:  read_value = {23'd0, shift_q[region_index], 3'd0, enable_q[region_index]};
        default:       read_value = '0;
      endcase
    end else begin
      case (frame_addr)
        ADDR_HITS:    read_value = status_q[31:0];
        ADDR_MISSES:  read_value = status_q[63:32];
        ADDR_EVICTS:  read_value = status_q[95:64];
        ADDR_VIOLS:   read_value = status_q[127:96];
        ADDR_BUSERRS: read_value = status_q[159:128];
        ADDR_FLAGS:   read_value = {29'd0, status_q[160], shadow_dirty, busy};
        default:      read_value = '0;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Frame output
  // ---------------------------------------------------------------------------
  logic [47:0] frame_out;

  always_comb begin
    frame_out = ring_in_data;
    if (for_node) begin
      frame_out[47:44] = 4'hF;
      frame_out[42]    = frame_not_taken || refused;
      if (taken && !frame_write) begin
        frame_out[31:0] = read_value;
      end
    end else begin
      frame_out[47:44] = frame_hop - 4'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!frame_live) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= frame_out;
    end
  end

endmodule
