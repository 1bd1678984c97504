// =============================================================================
// mtu_policy_queue.sv
// Eight-record violation queue, four writes per cycle
// =============================================================================

module mtu_policy_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       write_valid,
  input  logic [3:0][63:0] write_record,
  output logic             room_one_next,
  output logic             room_four_next,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [63:0]      out_data
);

  // Circular queue. A pop moves only the head pointer, so the port's ready
  // reaches the count and the pointer and not the 512 entry registers, as
  // it did in the shift queue of the earlier RTL (-159.6 ps at global route
  // in run 032). The record leaves through an eight-way choice on the head.
  logic [3:0]       count;
  logic [2:0]       head;
  logic [2:0]       tail;
  logic [7:0][63:0] entry;
  logic             pop;
  logic [3:0]       base;
  logic [3:0][2:0]  position;
  logic [3:0]       written;

  assign out_valid = count != 4'd0;
  assign out_data  = entry[head];
  assign pop       = out_valid & out_ready;
  assign base      = count - {3'd0, pop};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      position[k] = tail;
      for (int j = 0; j < k; j++) begin
        position[k] = position[k] + {2'd0, write_valid[j]};
      end
    end
    written = {3'd0, write_valid[0]} + {3'd0, write_valid[1]} + {3'd0, write_valid[2]} + {3'd0, write_valid[3]};
  end

  // Room for one record and for the four of a bundle after this edge. The
  // record-valid bits are the last of the E8 cone, so they only form a
  // thermometer of the records written (at least k of them), and each
  // step is held against a limit taken from the count before.
  logic [4:1] written_at_least;
  logic [4:0] over_seven;
  logic [4:0] over_four;

  always_comb begin
    written_at_least[1] = |write_valid;
    written_at_least[2] = (write_valid[0] & (write_valid[1] | write_valid[2] | write_valid[3]))
                        | (write_valid[1] & (write_valid[2] | write_valid[3]))
                        | (write_valid[2] & write_valid[3]);
    written_at_least[3] = (write_valid[0] & write_valid[1] & (write_valid[2] | write_valid[3]))
                        | (write_valid[2] & write_valid[3] & (write_valid[0] | write_valid[1]));
    written_at_least[4] = &write_valid;

    for (int k = 0; k <= 4; k++) begin
      over_seven[k] = (base + 4'(k)) > 4'd7;
      over_four[k]  = (base + 4'(k)) > 4'd4;
    end
  end

  assign room_one_next  = ~over_seven[0] & ~|(over_seven[4:1] & written_at_least);
  assign room_four_next = ~over_four[0] & ~|(over_four[4:1] & written_at_least);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'd0;
      head  <= 3'd0;
      tail  <= 3'd0;
    end else begin
      count <= base + written;
      head  <= head + {2'd0, pop};
      tail  <= tail + written[2:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      for (int k = 0; k < 4; k++) begin
        if (write_valid[k] & (position[k] == 3'(e))) begin
          entry[e] <= write_record[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ({1'b0, base} + {1'b0, written} <= 5'd8);
    end
  end

endmodule
