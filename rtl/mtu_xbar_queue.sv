// =============================================================================
// mtu_xbar_queue.sv
// Two-entry request queue in front of one bank
// =============================================================================

module mtu_xbar_queue
  import mtu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [1:0]          push_lane,
  input  logic                push_last,
  input  bank_request_t [1:0] lane,
  input  bank_request_t       last,

  output logic                out_valid,
  output bank_request_t       out
);

  logic [1:0]          count;
  bank_request_t [1:0] entry;
  logic [1:0]          kept;
  logic                new_valid_a;
  logic                new_valid_b;
  bank_request_t       new_a;
  bank_request_t       new_b;

  // ---------------------------------------------------------------------------
  // Order pushes, at most two per cycle
  // ---------------------------------------------------------------------------
  always_comb begin
    new_valid_a = push_lane[0] | push_lane[1] | push_last;
    new_a       = push_lane[0] ? lane[0] : (push_lane[1] ? lane[1] : last);
    new_valid_b = (push_lane[0] & push_lane[1]) | ((push_lane[0] | push_lane[1]) & push_last);
    new_b       = (push_lane[0] & push_lane[1]) ? lane[1] : last;
  end

  // ---------------------------------------------------------------------------
  // Head leaves every cycle, pushes fill behind it
  // ---------------------------------------------------------------------------
  assign kept      = (count == 2'd2) ? 2'd1 : 2'd0;
  assign out_valid = count != 2'd0;
  assign out       = entry[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= kept + {1'b0, new_valid_a} + {1'b0, new_valid_b};
    end
  end

  always_ff @(posedge clk) begin
    if (kept == 2'd1) begin
      entry[0] <= entry[1];
      if (new_valid_a) begin
        entry[1] <= new_a;
      end
    end else begin
      if (new_valid_a) begin
        entry[0] <= new_a;
      end
      if (new_valid_b) begin
        entry[1] <= new_b;
      end
    end
  end

  // Issue check keeps occupancy within two
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ({1'b0, kept} + {2'b00, new_valid_a} + {2'b00, new_valid_b} <= 3'd2);
    end
  end

endmodule
