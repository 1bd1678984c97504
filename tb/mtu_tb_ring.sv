// =============================================================================
// mtu_tb_ring.sv
// Register ring driver, frame monitor and shadow model
// =============================================================================

module mtu_tb_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        rst_n,
  output logic        ring_in_valid,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out_data
);
  import mtu_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  bit [47:0] send_q[$];
  bit [47:0] result_q[$];
  bit        dropped_q[$];
  int        results;
  int        errors;

  bit [31:0] shadow[64];
  bit        shadow_dirty;
  int        applies;
  config_t   applied_config;

  longint    ring_cycle;
  longint    release_cycle;
  longint    clk_reset_cycle;
  bit        transfer_possible;
  bit        last_valid;
  bit [47:0] last_data;
  config_t   last_config;
  bit        last_in_reset;

  task automatic fail(string text);
    errors++;
    $display("ERROR %0t ring: %s", $time, text);
  endtask

  function automatic void clear_shadow();
    foreach (shadow[i]) shadow[i] = 32'h0;
    shadow_dirty = 1'b0;
  endfunction

  initial begin
    clear_shadow();
    errors = 0;
    results = 0;
    applies = 0;
    ring_cycle = 0;
    release_cycle = -100;
    clk_reset_cycle = -1000;
    transfer_possible = 1'b0;
    last_valid = 1'b0;
    last_in_reset = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  // Shadow model clears as the reset is asserted, before any frame can read it
  always @(negedge ring_rst_n) clear_shadow();

  // ---------------------------------------------------------------------------
  // Driver
  // ---------------------------------------------------------------------------

  always @(posedge ring_clk) begin
    if (send_q.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= send_q.pop_front();
    end else begin
      ring_in_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Monitor and shadow model
  // ---------------------------------------------------------------------------

  always @(posedge ring_clk) begin
    bit [3:0]  hop;
    bit [9:0]  address;
    bit        write;

    ring_cycle <= ring_cycle + 1;
    if (!rst_n) clk_reset_cycle = ring_cycle;

    // The output register clears one edge after the reset is seen
    if (last_in_reset && ring_out_valid)
      fail("ring_out_valid high during ring_rst_n");

    if (last_valid) begin
      hop     = last_data[47:44];
      address = last_data[41:32];
      write   = last_data[FRAME_WRITE];
      if (!ring_out_valid) begin
        // Frames up to the fourth edge after release may still be ignored
        if (last_in_reset || !ring_rst_n || ring_cycle - release_cycle <= 5) begin
          result_q.push_back(last_data);
          dropped_q.push_back(1'b1);
          // An apply cut off by the reset may or may not have reached the clk side
          if (!last_in_reset && !ring_rst_n && hop == 4'd0 && write && address == REG_APPLY) begin
            applied_config = last_config;
            applies++;
          end
        end else begin
          fail($sformatf("frame %012h gave no frame one ring_clk cycle later", last_data));
          result_q.push_back(last_data);
          dropped_q.push_back(1'b1);
        end
      end else if (last_in_reset) begin
        fail($sformatf("frame %012h taken while ring_rst_n was low", last_data));
        result_q.push_back(ring_out_data);
        dropped_q.push_back(1'b0);
      end else begin
        if (hop != 4'd0) begin
          if (ring_out_data != {hop - 4'd1, last_data[43:0]})
            fail($sformatf("passing frame %012h left as %012h", last_data, ring_out_data));
        end else begin
          if (ring_out_data[47:44] != 4'hF || ring_out_data[43] != write || ring_out_data[41:32] != address)
            fail($sformatf("frame %012h for this engine left as %012h", last_data, ring_out_data));
          if (ring_out_data[FRAME_NT]) begin
            if (ring_out_data[31:0] != last_data[31:0])
              fail($sformatf("not-taken frame %012h changed its data to %012h", last_data, ring_out_data));
            if (!is_shadow(address) && address != REG_APPLY)
              fail($sformatf("frame %012h to a register other than shadow or apply was not taken", last_data));
            if (!transfer_possible && ring_cycle - clk_reset_cycle > 400)
              fail($sformatf("frame %012h not taken with no apply or reload in flight", last_data));
          end else begin
            if (is_shadow(address) || address == REG_APPLY) transfer_possible = 1'b0;
            if (write) begin
              if (ring_out_data[31:0] != last_data[31:0])
                fail($sformatf("write frame %012h left as %012h", last_data, ring_out_data));
              if (is_shadow(address)) begin
                shadow[address[5:0]] = last_data[31:0] & reg_mask(address);
                shadow_dirty = 1'b1;
              end else if (address == REG_APPLY) begin
                applied_config = last_config;
                shadow_dirty = 1'b0;
                applies++;
                transfer_possible = 1'b1;
              end
            end else begin
              if (is_shadow(address)) begin
                if (ring_out_data[31:0] != shadow[address[5:0]])
                  fail($sformatf("read of register %03h gave %08h, shadow holds %08h", address,
                                 ring_out_data[31:0], shadow[address[5:0]]));
              end else if (address < REG_HITS || address > REG_FLAGS) begin
                if (ring_out_data[31:0] != 32'h0)
                  fail($sformatf("read of unmapped register %03h gave %08h", address, ring_out_data[31:0]));
              end
            end
          end
        end
        result_q.push_back(ring_out_data);
        dropped_q.push_back(1'b0);
      end
      results++;
    end else if (ring_out_valid && !last_in_reset && ring_cycle > 0) begin
      fail($sformatf("frame %012h appeared with no frame sent", ring_out_data));
    end

    // Ring reset clears the shadow set
    if (!ring_rst_n) begin
      clear_shadow();
      transfer_possible = 1'b0;
      release_cycle = ring_cycle;
    end
    last_in_reset = !ring_rst_n;
    last_valid    = ring_in_valid;
    last_data     = ring_in_data;
    last_config   = config_from_shadow(shadow);
  end

endmodule
