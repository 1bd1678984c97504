// =============================================================================
// mtu_bank_plru.sv
// Tree pseudo-LRU state of 256 sets
// =============================================================================

module mtu_bank_plru
  import mtu_bank_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       clear,
  input  logic [7:0] clear_set,

  input  logic       touch,
  input  logic [7:0] touch_set,
  input  logic [1:0] touch_way,

  input  logic [7:0] read_set,
  output logic [1:0] victim_way
);

  // Bit 0 picks the victim half (1: ways 2 and 3), bit 1 the victim in ways
  // 0 and 1, bit 2 the victim in ways 2 and 3.
  logic [SETS-1:0][2:0] tree;

  // ---------------------------------------------------------------------------
  // Update register
  // ---------------------------------------------------------------------------
  // Touches are applied a cycle late and the victim is read at issue, to keep
  // both off the array read path. A choice can miss the last two touches.
  logic       touch_q;
  logic [7:0] touch_set_q;
  logic [1:0] touch_way_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touch_q <= 1'b0;
    end else begin
      touch_q <= touch;
    end
  end

  always_ff @(posedge clk) begin
    touch_set_q <= touch_set;
    touch_way_q <= touch_way;
  end

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  for (genvar s = 0; s < SETS; s++) begin : g_set
    always_ff @(posedge clk) begin
      if (clear && clear_set == 8'(s)) begin
        tree[s] <= 3'b000;
      end else if (touch_q && touch_set_q == 8'(s)) begin
        tree[s][0] <= !touch_way_q[1];
        if (touch_way_q[1]) begin
          tree[s][2] <= !touch_way_q[0];
        end else begin
          tree[s][1] <= !touch_way_q[0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Victim
  // ---------------------------------------------------------------------------
  logic [2:0] node;

  assign node       = tree[read_set];
  assign victim_way = node[0] ? {1'b1, node[2]} : {1'b0, node[1]};

endmodule
