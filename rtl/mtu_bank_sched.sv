// =============================================================================
// mtu_bank_sched.sv
// Tag walk and array port arbitration
// =============================================================================

module mtu_bank_sched
  import mtu_bank_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    cand_valid,
  input  logic [7:0]              cand_set,
  input  logic                    busy,

  input  logic                    fill_write,
  input  logic [1:0]              fill_way,
  input  logic [7:0]              fill_set,
  input  logic [LINE_W-1:0]       fill_wdata,
  input  logic [TAG_WORD_W-1:0]   fill_wtag,

  input  logic                    wb_full,
  input  logic                    wb_pending,
  input  logic [1:0]              wb_write_way,
  input  logic [32:0]             wb_write_line,
  input  logic [LINE_W-1:0]       wb_write_data,

  output logic                    walk_active,
  output logic [7:0]              walk_set,
  output logic                    walk_done,
  output logic                    issue,
  output logic                    wb_write,

  output logic [7:0]              sram_addr,
  output logic [LINE_W-1:0]       sram_wdata,
  output logic [TAG_WORD_W-1:0]   sram_wtag,
  output logic [WAYS-1:0]         tag_ce,
  output logic [WAYS-1:0]         tag_we,
  output logic [WAYS-1:0]         data_ce,
  output logic [WAYS-1:0]         data_we
);

  // ---------------------------------------------------------------------------
  // Tag walk
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b1;
      walk_set    <= 8'd0;
    end else if (walk_active) begin
      walk_set <= walk_set + 8'd1;
      if (walk_set == 8'(SETS - 1)) begin
        walk_active <= 1'b0;
      end
    end
  end

  assign walk_done = walk_active && (walk_set == 8'(SETS - 1));

  // ---------------------------------------------------------------------------
  // Port arbitration
  // ---------------------------------------------------------------------------
  // Fill writes come first, then a write-back when the buffer is full, then
  // the next request. Other write-backs take the cycles no request can use.
  logic issue_ok;
  logic wb_force;

  assign issue_ok = !walk_active && !busy && cand_valid;
  assign wb_force = !walk_active && !fill_write && wb_full && wb_pending;
  assign issue    = !fill_write && !wb_force && issue_ok;
  assign wb_write = !walk_active && !fill_write && wb_pending && (wb_force || !issue_ok);

  // ---------------------------------------------------------------------------
  // Macro controls
  // ---------------------------------------------------------------------------
  logic [WAYS-1:0] fill_sel;
  logic [WAYS-1:0] wb_sel;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      fill_sel[w] = fill_write && (fill_way == 2'(w));
      wb_sel[w]   = wb_write && (wb_write_way == 2'(w));
    end
  end

  assign tag_ce  = {WAYS{walk_active || issue}} | fill_sel | wb_sel;
  assign tag_we  = {WAYS{walk_active}} | fill_sel | wb_sel;
  assign data_ce = {WAYS{issue}} | fill_sel | wb_sel;
  assign data_we = fill_sel | wb_sel;

  // Address
  always_comb begin
    if (walk_active) begin
      sram_addr = walk_set;
    end else if (fill_write) begin
      sram_addr = fill_set;
    end else if (wb_write) begin
      sram_addr = wb_write_line[7:0];
    end else begin
      sram_addr = cand_set;
    end
  end

  // Write data
  assign sram_wdata = fill_write ? fill_wdata : wb_write_data;

  always_comb begin
    if (walk_active) begin
      sram_wtag = '0;
    end else if (fill_write) begin
      sram_wtag = fill_wtag;
    end else begin
      sram_wtag = tag_word(wb_write_line[32:8], 1'b1, 1'b1);
    end
  end

endmodule
