// =============================================================================
// mtu_bank.sv
// Cache bank partition with write buffer and miss handler
// =============================================================================

module mtu_bank
  import mtu_bank_pkg::*;
#(
  parameter int WB_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_valid,
  input  logic         req_store,
  input  logic [32:0]  req_line,
  input  logic [3:0]   req_use,
  input  logic [19:0]  req_nibble,
  input  logic [3:0]   req_pair,
  input  logic [3:0]   req_tag,
  input  logic [5:0]   req_id,
  output logic         req_credit,

  output logic         rsp_valid,
  output logic [5:0]   rsp_id,
  output logic         rsp_store_done,
  output logic [31:0]  rsp_tag,
  output logic         rsp_error,

  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [35:0]  fill_req_line,
  input  logic         fill_valid,
  input  logic [127:0] fill_data,
  input  logic         fill_error,

  output logic         evict_valid,
  input  logic         evict_grant,
  output logic [35:0]  evict_line,
  output logic [127:0] evict_data,
  input  logic         evict_done,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         evict_error,
  // verilator lint_on UNUSEDSIGNAL

  output logic         evt_hit,
  output logic         evt_miss,
  output logic         evt_evict,

  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  // The flow stitches the scan chains. Eviction errors are reported by the
  // manager, so evict_error has no load in the bank.
  assign scan_out = 4'd0;

  // ---------------------------------------------------------------------------
  // Nets
  // ---------------------------------------------------------------------------
  request_t                        cand;
  logic                            cand_valid;
  logic [WB_DEPTH-1:0]             cand_wb_match;
  logic [WB_DEPTH-1:0]             cand_wb_set_match;

  logic                            walk_active;
  logic [7:0]                      walk_set;
  logic                            walk_done;
  logic                            issue;
  logic                            wb_write;

  logic [7:0]                      sram_addr;
  logic [LINE_W-1:0]               sram_wdata;
  logic [TAG_WORD_W-1:0]           sram_wtag;
  logic [WAYS-1:0]                 tag_ce;
  logic [WAYS-1:0]                 tag_we;
  logic [WAYS-1:0]                 data_ce;
  logic [WAYS-1:0]                 data_we;
  logic [WAYS-1:0][TAG_WORD_W-1:0] tag_rd;
  logic [WAYS-1:0][LINE_W-1:0]     data_rd;

  logic                            r5_store;
  logic [32:0]                     r5_line;
  logic [4:0]                      r5_nibble;
  logic                            r5_pair;
  logic [3:0]                      r5_tag;
  logic [5:0]                      r5_id;
  logic                            fail;
  logic                            complete;
  logic                            miss_start;
  logic [1:0]                      victim_way;
  logic [32:0]                     victim_line;
  logic [LINE_W-1:0]               victim_data;
  logic                            victim_dirty;
  logic [1:0]                      hit_way;

  logic [WB_DEPTH-1:0]             wb_sel;
  logic [LINE_W-1:0]               wb_sel_data;
  logic [WB_DEPTH-1:0][1:0]        wb_way;
  logic [WB_DEPTH-1:0]             wb_release;
  logic [WB_DEPTH-1:0]             wb_alloc_mask;
  logic [WB_DEPTH-1:0]             wb_exclude;
  logic                            wb_coalesce;
  logic                            wb_alloc;
  logic [LINE_W-1:0]               wb_new_data;
  logic                            wb_full;
  logic                            wb_pending;
  logic [1:0]                      wb_write_way;
  logic [32:0]                     wb_write_line;
  logic [LINE_W-1:0]               wb_write_data;

  logic                            busy;
  logic                            fill_write;
  logic [1:0]                      fill_way;
  logic [7:0]                      fill_set;
  logic [LINE_W-1:0]               fill_wdata;
  logic [TAG_WORD_W-1:0]           fill_wtag;
  logic                            fill_touch;
  logic                            miss_rsp_valid;
  logic [5:0]                      miss_rsp_id;
  logic                            miss_rsp_store;
  logic                            miss_rsp_error;

  logic                            touch;
  logic [7:0]                      touch_set;
  logic [1:0]                      touch_way;
  logic [1:0]                      plru_way;

  // ---------------------------------------------------------------------------
  // Request queue
  // ---------------------------------------------------------------------------
  mtu_bank_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_store  (req_store),
    .req_line   (req_line),
    .req_use    (req_use),
    .req_nibble (req_nibble),
    .req_pair   (req_pair),
    .req_tag    (req_tag),
    .req_id     (req_id),
    .req_credit (req_credit),
    .walk_done  (walk_done),
    .issue      (issue),
    .fail       (fail),
    .complete   (complete),
    .retire     (miss_rsp_valid),
    .cand_valid (cand_valid),
    .cand       (cand)
  );

  // ---------------------------------------------------------------------------
  // Walk and port arbitration
  // ---------------------------------------------------------------------------
  mtu_bank_sched u_sched (
    .clk           (clk),
    .rst_n         (rst_n),
    .cand_valid    (cand_valid),
    .cand_set      (cand.line[7:0]),
    .busy          (busy),
    .fill_write    (fill_write),
    .fill_way      (fill_way),
    .fill_set      (fill_set),
    .fill_wdata    (fill_wdata),
    .fill_wtag     (fill_wtag),
    .wb_full       (wb_full),
    .wb_pending    (wb_pending),
    .wb_write_way  (wb_write_way),
    .wb_write_line (wb_write_line),
    .wb_write_data (wb_write_data),
    .walk_active   (walk_active),
    .walk_set      (walk_set),
    .walk_done     (walk_done),
    .issue         (issue),
    .wb_write      (wb_write),
    .sram_addr     (sram_addr),
    .sram_wdata    (sram_wdata),
    .sram_wtag     (sram_wtag),
    .tag_ce        (tag_ce),
    .tag_we        (tag_we),
    .data_ce       (data_ce),
    .data_we       (data_we)
  );

  // ---------------------------------------------------------------------------
  // Lookup pipeline
  // ---------------------------------------------------------------------------
  mtu_bank_lookup #(
    .WB_DEPTH (WB_DEPTH)
  ) u_lookup (
    .clk               (clk),
    .rst_n             (rst_n),
    .issue             (issue),
    .cand              (cand),
    .cand_wb_match     (cand_wb_match),
    .cand_wb_set_match (cand_wb_set_match),
    .tag_rd            (tag_rd),
    .data_rd           (data_rd),
    .cand_plru_way     (plru_way),
    .wb_sel_data       (wb_sel_data),
    .wb_way            (wb_way),
    .wb_full           (wb_full),
    .wb_alloc_mask     (wb_alloc_mask),
    .retire            (miss_rsp_valid),
    .miss_rsp_valid    (miss_rsp_valid),
    .miss_rsp_id       (miss_rsp_id),
    .miss_rsp_store    (miss_rsp_store),
    .miss_rsp_error    (miss_rsp_error),
    .r5_store          (r5_store),
    .r5_line           (r5_line),
    .r5_nibble         (r5_nibble),
    .r5_pair           (r5_pair),
    .r5_tag            (r5_tag),
    .r5_id             (r5_id),
    .wb_exclude        (wb_exclude),
    .fail              (fail),
    .complete          (complete),
    .miss_start        (miss_start),
    .victim_way        (victim_way),
    .victim_line       (victim_line),
    .victim_data       (victim_data),
    .victim_dirty      (victim_dirty),
    .wb_sel            (wb_sel),
    .wb_release        (wb_release),
    .wb_coalesce       (wb_coalesce),
    .wb_alloc          (wb_alloc),
    .hit_way           (hit_way),
    .wb_new_data       (wb_new_data),
    .rsp_valid         (rsp_valid),
    .rsp_id            (rsp_id),
    .rsp_store_done    (rsp_store_done),
    .rsp_tag           (rsp_tag),
    .rsp_error         (rsp_error),
    .evt_hit           (evt_hit),
    .evt_miss          (evt_miss)
  );

  // ---------------------------------------------------------------------------
  // Write buffer
  // ---------------------------------------------------------------------------
  mtu_bank_write_buffer #(
    .WB_DEPTH (WB_DEPTH)
  ) u_write_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .cand_line      (cand.line),
    .cand_match     (cand_wb_match),
    .cand_set_match (cand_wb_set_match),
    .sel            (wb_sel),
    .sel_data       (wb_sel_data),
    .line_way       (wb_way),
    .coalesce       (wb_coalesce),
    .alloc          (wb_alloc),
    .alloc_line     (r5_line),
    .alloc_way      (hit_way),
    .new_data       (wb_new_data),
    .release_mask   (wb_release),
    .alloc_mask     (wb_alloc_mask),
    .exclude        (wb_exclude),
    .write          (wb_write),
    .full           (wb_full),
    .pending        (wb_pending),
    .write_way      (wb_write_way),
    .write_line     (wb_write_line),
    .write_data     (wb_write_data)
  );

  // ---------------------------------------------------------------------------
  // Miss handler
  // ---------------------------------------------------------------------------
  mtu_bank_miss u_miss (
    .clk            (clk),
    .rst_n          (rst_n),
    .miss_start     (miss_start),
    .miss_store_in  (r5_store),
    .miss_line_in   (r5_line),
    .miss_nibble_in (r5_nibble),
    .miss_pair_in   (r5_pair),
    .miss_tag_in    (r5_tag),
    .miss_id_in     (r5_id),
    .victim_way     (victim_way),
    .victim_line    (victim_line),
    .victim_data    (victim_data),
    .victim_dirty   (victim_dirty),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_line  (fill_req_line),
    .fill_valid     (fill_valid),
    .fill_data      (fill_data),
    .fill_error     (fill_error),
    .evict_valid    (evict_valid),
    .evict_grant    (evict_grant),
    .evict_line     (evict_line),
    .evict_data     (evict_data),
    .evict_done     (evict_done),
    .evt_evict      (evt_evict),
    .busy           (busy),
    .fill_write     (fill_write),
    .fill_way       (fill_way),
    .fill_set       (fill_set),
    .fill_wdata     (fill_wdata),
    .fill_wtag      (fill_wtag),
    .fill_touch     (fill_touch),
    .rsp_valid      (miss_rsp_valid),
    .rsp_id         (miss_rsp_id),
    .rsp_store      (miss_rsp_store),
    .rsp_error      (miss_rsp_error)
  );

  // ---------------------------------------------------------------------------
  // Pseudo-LRU
  // ---------------------------------------------------------------------------
  assign touch     = complete || fill_touch;
  assign touch_set = fill_touch ? fill_set : r5_line[7:0];
  assign touch_way = fill_touch ? fill_way : hit_way;

  mtu_bank_plru u_plru (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (walk_active),
    .clear_set  (walk_set),
    .touch      (touch),
    .touch_set  (touch_set),
    .touch_way  (touch_way),
    .read_set   (cand.line[7:0]),
    .victim_way (plru_way)
  );

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  mtu_sram_256x64 u_data_w0_lo (
    .clk   (clk),
    .ce    (data_ce[0]),
    .we    (data_we[0]),
    .addr  (sram_addr),
    .wdata (sram_wdata[63:0]),
    .rdata (data_rd[0][63:0])
  );

  mtu_sram_256x64 u_data_w0_hi (
    .clk   (clk),
    .ce    (data_ce[0]),
    .we    (data_we[0]),
    .addr  (sram_addr),
    .wdata (sram_wdata[127:64]),
    .rdata (data_rd[0][127:64])
  );

  mtu_sram_256x34 u_tag_w0 (
    .clk   (clk),
    .ce    (tag_ce[0]),
    .we    (tag_we[0]),
    .addr  (sram_addr),
    .wdata (sram_wtag),
    .rdata (tag_rd[0])
  );

  mtu_sram_256x64 u_data_w1_lo (
    .clk   (clk),
    .ce    (data_ce[1]),
    .we    (data_we[1]),
    .addr  (sram_addr),
    .wdata (sram_wdata[63:0]),
    .rdata (data_rd[1][63:0])
  );

  mtu_sram_256x64 u_data_w1_hi (
    .clk   (clk),
    .ce    (data_ce[1]),
    .we    (data_we[1]),
    .addr  (sram_addr),
    .wdata (sram_wdata[127:64]),
    .rdata (data_rd[1][127:64])
  );

  mtu_sram_256x34 u_tag_w1 (
    .clk   (clk),
    .ce    (tag_ce[1]),
    .we    (tag_we[1]),
    .addr  (sram_addr),
    .wdata (sram_wtag),
    .rdata (tag_rd[1])
  );

  mtu_sram_256x64 u_data_w2_lo (
    .clk   (clk),
    .ce    (data_ce[2]),
    .we    (data_we[2]),
    .addr  (sram_addr),
    .wdata (sram_wdata[63:0]),
    .rdata (data_rd[2][63:0])
  );

  mtu_sram_256x64 u_data_w2_hi (
    .clk   (clk),
    .ce    (data_ce[2]),
    .we    (data_we[2]),
    .addr  (sram_addr),
    .wdata (sram_wdata[127:64]),
    .rdata (data_rd[2][127:64])
  );

  mtu_sram_256x34 u_tag_w2 (
    .clk   (clk),
    .ce    (tag_ce[2]),
    .we    (tag_we[2]),
    .addr  (sram_addr),
    .wdata (sram_wtag),
    .rdata (tag_rd[2])
  );

  mtu_sram_256x64 u_data_w3_lo (
    .clk   (clk),
    .ce    (data_ce[3]),
    .we    (data_we[3]),
    .addr  (sram_addr),
    .wdata (sram_wdata[63:0]),
    .rdata (data_rd[3][63:0])
  );

  mtu_sram_256x64 u_data_w3_hi (
    .clk   (clk),
    .ce    (data_ce[3]),
    .we    (data_we[3]),
    .addr  (sram_addr),
    .wdata (sram_wdata[127:64]),
    .rdata (data_rd[3][127:64])
  );

  mtu_sram_256x34 u_tag_w3 (
    .clk   (clk),
    .ce    (tag_ce[3]),
    .we    (tag_we[3]),
    .addr  (sram_addr),
    .wdata (sram_wtag),
    .rdata (tag_rd[3])
  );

endmodule
