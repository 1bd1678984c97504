// =============================================================================
// mtu_bank_lookup.sv
// Tag compare, way select, overlay and response
// =============================================================================

module mtu_bank_lookup
  import mtu_bank_pkg::*;
#(
  parameter int WB_DEPTH = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            issue,
  input  request_t                        cand,
  input  logic [WB_DEPTH-1:0]             cand_wb_match,
  input  logic [WB_DEPTH-1:0]             cand_wb_set_match,

  input  logic [WAYS-1:0][TAG_WORD_W-1:0] tag_rd,
  input  logic [WAYS-1:0][LINE_W-1:0]     data_rd,
  input  logic [1:0]                      cand_plru_way,

  input  logic [LINE_W-1:0]               wb_sel_data,
  input  logic [WB_DEPTH-1:0][1:0]        wb_way,
  input  logic                            wb_full,
  input  logic [WB_DEPTH-1:0]             wb_alloc_mask,

  input  logic                            retire,
  input  logic                            miss_rsp_valid,
  input  logic [5:0]                      miss_rsp_id,
  input  logic                            miss_rsp_store,
  input  logic                            miss_rsp_error,

  output logic                            r5_store,
  output logic [32:0]                     r5_line,
  output logic [4:0]                      r5_nibble,
  output logic                            r5_pair,
  output logic [3:0]                      r5_tag,
  output logic [5:0]                      r5_id,
  output logic [WB_DEPTH-1:0]             wb_exclude,

  output logic                            fail,
  output logic                            complete,
  output logic                            miss_start,
  output logic [1:0]                      victim_way,
  output logic [32:0]                     victim_line,
  output logic [LINE_W-1:0]               victim_data,
  output logic                            victim_dirty,

  output logic [WB_DEPTH-1:0]             wb_sel,
  output logic [WB_DEPTH-1:0]             wb_release,
  output logic                            wb_coalesce,
  output logic                            wb_alloc,
  output logic [1:0]                      hit_way,
  output logic [LINE_W-1:0]               wb_new_data,

  output logic                            rsp_valid,
  output logic [5:0]                      rsp_id,
  output logic                            rsp_store_done,
  output logic [31:0]                     rsp_tag,
  output logic                            rsp_error,
  output logic                            evt_hit,
  output logic                            evt_miss
);

  // ---------------------------------------------------------------------------
  // E5 stage register
  // ---------------------------------------------------------------------------
  // A request issued in the cycle of a failure is dropped here and issued
  // again from the head.
  logic                r5_valid;
  request_t            r5;
  logic [WB_DEPTH-1:0] r5_wb_match;
  logic [WB_DEPTH-1:0] r5_wb_set_match;
  logic [1:0]          r5_plru_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r5_valid <= 1'b0;
    end else begin
      r5_valid <= issue && !fail;
    end
  end

  // A drain in E6 can take a buffer line at the edge the next request issues,
  // after that request's match was formed, so the new line is added here.
  logic                same_line;
  logic                same_set;
  logic [WB_DEPTH-1:0] new_line;

  assign same_line = (r5.line == cand.line);
  assign same_set  = (r5.line[7:0] == cand.line[7:0]);
  assign new_line  = wb_alloc ? wb_alloc_mask : '0;

  always_ff @(posedge clk) begin
    if (issue) begin
      r5              <= cand;
      r5_wb_match     <= cand_wb_match | (same_line ? new_line : '0);
      r5_wb_set_match <= cand_wb_set_match | (same_set ? new_line : '0);
      r5_plru_way     <= cand_plru_way;
    end
  end

  assign r5_store   = r5.store;
  assign r5_line    = r5.line;
  assign r5_nibble  = r5.nibble[4:0];
  assign r5_pair    = r5.pair[0];
  assign r5_tag     = r5.tag;
  assign r5_id      = r5.id;
  assign wb_exclude = (r5_valid && r5.store) ? r5_wb_match : '0;

  // ---------------------------------------------------------------------------
  // Tag compare and way select
  // ---------------------------------------------------------------------------
  logic [WAYS-1:0]   way_hit;
  logic              hit;
  logic [LINE_W-1:0] way_data;
  logic              wb_match_any;
  logic [LINE_W-1:0] line_data;

  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    logic [TAG_WORD_W-1:0] word;

    assign word       = tag_rd[w];
    assign way_hit[w] = word[TAG_VALID_BIT] && (word[TAG_W-1:0] == r5.line[32:8]);
  end

  assign hit     = |way_hit;
  assign hit_way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};

  always_comb begin
    way_data = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_data = way_data | (data_rd[w] & {LINE_W{way_hit[w]}});
    end
  end

  // Write-buffer overlay
  assign wb_match_any = |r5_wb_match;
  assign line_data    = wb_match_any ? wb_sel_data : way_data;

  // ---------------------------------------------------------------------------
  // Outcome
  // ---------------------------------------------------------------------------
  // A drain with no buffer line of its own and no free line runs again.
  logic retry;

  assign retry       = r5.store && !wb_match_any && wb_full;
  assign complete    = r5_valid && hit && !retry;
  assign fail        = r5_valid && (!hit || retry);
  assign miss_start  = r5_valid && !hit;
  assign wb_coalesce = complete && r5.store && wb_match_any;
  assign wb_alloc    = complete && r5.store && !wb_match_any;
  assign wb_new_data = merge_nibbles(line_data, r5.nibble[4:0], r5.pair[0], r5.tag);

  // ---------------------------------------------------------------------------
  // Victim
  // ---------------------------------------------------------------------------
  // The victim's buffer line, if any, is the one held for the same set and way.
  logic [TAG_WORD_W-1:0] victim_tag;
  logic [WB_DEPTH-1:0]   victim_wb;
  logic                  victim_in_wb;

  // First invalid way, else pseudo-LRU
  always_comb begin
    if (!tag_rd[0][TAG_VALID_BIT]) begin
      victim_way = 2'd0;
    end else if (!tag_rd[1][TAG_VALID_BIT]) begin
      victim_way = 2'd1;
    end else if (!tag_rd[2][TAG_VALID_BIT]) begin
      victim_way = 2'd2;
    end else if (!tag_rd[3][TAG_VALID_BIT]) begin
      victim_way = 2'd3;
    end else begin
      victim_way = r5_plru_way;
    end
  end

  assign victim_tag = tag_rd[victim_way];

  // Victim buffer line
  always_comb begin
    for (int i = 0; i < WB_DEPTH; i++) begin
      victim_wb[i] = r5_wb_set_match[i] && (wb_way[i] == victim_way);
    end
  end

  assign victim_in_wb = |victim_wb;
  assign wb_sel       = wb_match_any ? r5_wb_match : victim_wb;
  assign wb_release   = miss_start ? victim_wb : '0;
  assign victim_data  = victim_in_wb ? wb_sel_data : data_rd[victim_way];
  assign victim_dirty = victim_tag[TAG_VALID_BIT] && (victim_tag[TAG_DIRTY_BIT] || victim_in_wb);
  assign victim_line  = {victim_tag[TAG_W-1:0], r5.line[7:0]};

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------
  logic [31:0] hit_tags;
  logic        replay;

  // Nibble select per position
  for (genvar p = 0; p < 4; p++) begin : g_position
    logic [4:0] index;
    logic [3:0] low;
    logic [3:0] high;

    assign index              = r5.nibble[5*p +: 5];
    assign low                = nibble_of(line_data, index);
    assign high               = r5.pair[p] ? nibble_of(line_data, index + 5'd1) : 4'd0;
    assign hit_tags[8*p +: 8] = r5.used[p] ? {high, low} : 8'd0;
  end

  // Replay marker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay <= 1'b0;
    end else if (miss_start) begin
      replay <= 1'b1;
    end else if (complete || retire) begin
      replay <= 1'b0;
    end
  end

  // Response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      evt_hit   <= 1'b0;
      evt_miss  <= 1'b0;
    end else begin
      rsp_valid <= complete || miss_rsp_valid;
      evt_hit   <= complete && !replay;
      evt_miss  <= miss_start;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      rsp_id         <= r5.id;
      rsp_store_done <= r5.store;
      rsp_tag        <= r5.store ? 32'd0 : hit_tags;
      rsp_error      <= 1'b0;
    end else if (miss_rsp_valid) begin
      rsp_id         <= miss_rsp_id;
      rsp_store_done <= miss_rsp_store;
      rsp_tag        <= 32'd0;
      rsp_error      <= miss_rsp_error;
    end else begin
      rsp_id         <= 6'd0;
      rsp_store_done <= 1'b0;
      rsp_tag        <= 32'd0;
      rsp_error      <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n && r5_valid) begin
      assert (!(wb_match_any && !hit));
      assert ((way_hit & (way_hit - 4'd1)) == 4'd0);
      assert (!(complete && miss_rsp_valid));
    end
  end

endmodule
