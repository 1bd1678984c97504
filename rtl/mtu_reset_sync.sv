// =============================================================================
// mtu_reset_sync.sv
// Reset synchronizer, asynchronous assert and synchronous release
// =============================================================================

module mtu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Only the flops of the reset synchronizers have an asynchronous reset
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan shift drives the reset straight from the port
  assign rst_out_n = scan_mode ? rst_in_n : stage2;

endmodule
