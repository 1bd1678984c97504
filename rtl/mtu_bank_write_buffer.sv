// =============================================================================
// mtu_bank_write_buffer.sv
// Coalescing write buffer of full metadata lines
// =============================================================================

module mtu_bank_write_buffer
  import mtu_bank_pkg::*;
#(
  parameter int WB_DEPTH = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [32:0]                 cand_line,
  output logic [WB_DEPTH-1:0]         cand_match,
  output logic [WB_DEPTH-1:0]         cand_set_match,

  input  logic [WB_DEPTH-1:0]         sel,
  output logic [LINE_W-1:0]           sel_data,
  output logic [WB_DEPTH-1:0][1:0]    line_way,

  input  logic                        coalesce,
  input  logic                        alloc,
  input  logic [32:0]                 alloc_line,
  input  logic [1:0]                  alloc_way,
  input  logic [LINE_W-1:0]           new_data,
  input  logic [WB_DEPTH-1:0]         release_mask,
  output logic [WB_DEPTH-1:0]         alloc_mask,

  input  logic [WB_DEPTH-1:0]         exclude,
  input  logic                        write,
  output logic                        full,
  output logic                        pending,
  output logic [1:0]                  write_way,
  output logic [32:0]                 write_line,
  output logic [LINE_W-1:0]           write_data
);

  // ---------------------------------------------------------------------------
  // Lines
  // ---------------------------------------------------------------------------
  // Every held line still owes its array write, and is freed by that write or
  // by its eviction.
  logic [WB_DEPTH-1:0]             valid;
  logic [WB_DEPTH-1:0][32:0]       line_addr;
  logic [WB_DEPTH-1:0][1:0]        way_q;
  logic [WB_DEPTH-1:0][LINE_W-1:0] line_data;

  assign line_way = way_q;

  // ---------------------------------------------------------------------------
  // Candidate match
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < WB_DEPTH; i++) begin : g_match
    logic [32:0] held;

    assign held              = line_addr[i];
    assign cand_match[i]     = valid[i] && (held == cand_line);
    assign cand_set_match[i] = valid[i] && (held[7:0] == cand_line[7:0]);
  end

  // Data select
  always_comb begin
    sel_data = '0;
    for (int i = 0; i < WB_DEPTH; i++) begin
      sel_data = sel_data | (line_data[i] & {LINE_W{sel[i]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Free line and write-back choice
  // ---------------------------------------------------------------------------
  logic [WB_DEPTH-1:0] write_mask;
  logic [WB_DEPTH-1:0] eligible;

  assign eligible = valid & ~exclude;
  assign full     = &valid;
  assign pending  = |eligible;

  // Lowest free line
  always_comb begin
    alloc_mask = '0;
    for (int i = WB_DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        alloc_mask = '0;
        alloc_mask[i] = 1'b1;
      end
    end
  end

  // Lowest pending line
  always_comb begin
    write_mask = '0;
    for (int i = WB_DEPTH - 1; i >= 0; i--) begin
      if (eligible[i]) begin
        write_mask = '0;
        write_mask[i] = 1'b1;
      end
    end
  end

  // Write-back line
  always_comb begin
    write_way  = '0;
    write_line = '0;
    write_data = '0;
    for (int i = 0; i < WB_DEPTH; i++) begin
      write_way  = write_way | (way_q[i] & {2{write_mask[i]}});
      write_line = write_line | (line_addr[i] & {33{write_mask[i]}});
      write_data = write_data | (line_data[i] & {LINE_W{write_mask[i]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Line update
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int i = 0; i < WB_DEPTH; i++) begin
        if (alloc && alloc_mask[i]) begin
          valid[i] <= 1'b1;
        end else if ((write && write_mask[i]) || release_mask[i]) begin
          valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WB_DEPTH; i++) begin
      if (alloc && alloc_mask[i]) begin
        line_addr[i] <= alloc_line;
        way_q[i]     <= alloc_way;
      end

      if ((alloc && alloc_mask[i]) || (coalesce && sel[i])) begin
        line_data[i] <= new_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(alloc && full));
      assert (!(coalesce && write && |(sel & write_mask)));
      assert (!(coalesce && alloc));
    end
  end

endmodule
