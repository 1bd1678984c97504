// =============================================================================
// mtu_policy_fifo.sv
// Four-entry queue of failed eviction lines
// =============================================================================

module mtu_policy_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [35:0] push_data,
  input  logic        pop,
  output logic        out_valid_next,
  output logic        out_valid,
  output logic [35:0] out_data,
  output logic [2:0]  waiting
);

  logic [3:0][35:0] entry;
  logic [1:0]       read_ptr;
  logic [1:0]       write_ptr;
  logic [2:0]       count;
  logic [2:0]       count_next;

  // The valid flag is a register of its own, because the policy's commit
  // decision is formed from it a cycle ahead.
  assign count_next     = count + {2'd0, push} - {2'd0, pop};
  assign out_valid_next = count_next != 3'd0;
  assign out_data       = entry[read_ptr];
  assign waiting        = count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr  <= 2'd0;
      write_ptr <= 2'd0;
      count     <= 3'd0;
      out_valid <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count     <= count_next;
      out_valid <= out_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= push_data;
    end
  end

  // The AXI manager grants no eviction while the evictions granted and not
  // yet answered and the lines waiting here reach four, so no push finds
  // the queue full
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push & ~pop & (count == 3'd4)));
    end
  end

endmodule
