// =============================================================================
// mtu_bank_miss.sv
// Miss handler with victim buffer, eviction and fill
// =============================================================================

module mtu_bank_miss
  import mtu_bank_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  miss_start,
  input  logic                  miss_store_in,
  input  logic [32:0]           miss_line_in,
  input  logic [4:0]            miss_nibble_in,
  input  logic                  miss_pair_in,
  input  logic [3:0]            miss_tag_in,
  input  logic [5:0]            miss_id_in,
  input  logic [1:0]            victim_way,
  input  logic [32:0]           victim_line,
  input  logic [LINE_W-1:0]     victim_data,
  input  logic                  victim_dirty,

  output logic                  fill_req_valid,
  input  logic                  fill_req_ready,
  output logic [35:0]           fill_req_line,
  input  logic                  fill_valid,
  input  logic [LINE_W-1:0]     fill_data,
  input  logic                  fill_error,

  output logic                  evict_valid,
  input  logic                  evict_grant,
  output logic [35:0]           evict_line,
  output logic [LINE_W-1:0]     evict_data,
  input  logic                  evict_done,
  output logic                  evt_evict,

  output logic                  busy,
  output logic                  fill_write,
  output logic [1:0]            fill_way,
  output logic [7:0]            fill_set,
  output logic [LINE_W-1:0]     fill_wdata,
  output logic [TAG_WORD_W-1:0] fill_wtag,
  output logic                  fill_touch,

  output logic                  rsp_valid,
  output logic [5:0]            rsp_id,
  output logic                  rsp_store,
  output logic                  rsp_error
);

  typedef enum logic [2:0] {
    MISS_IDLE       = 3'd0,
    MISS_EVICT_REQ  = 3'd1,
    MISS_EVICT_WAIT = 3'd2,
    MISS_FILL_REQ   = 3'd3,
    MISS_FILL_WAIT  = 3'd4
  } miss_state_t;

  miss_state_t state;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  logic              grant_q;
  logic              done_q;
  logic              ready_q;
  logic              fill_valid_q;
  logic              fill_error_q;
  logic [LINE_W-1:0] fill_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q      <= 1'b0;
      done_q       <= 1'b0;
      ready_q      <= 1'b0;
      fill_valid_q <= 1'b0;
    end else begin
      grant_q      <= evict_grant;
      done_q       <= evict_done;
      ready_q      <= fill_req_ready;
      fill_valid_q <= fill_valid;
    end
  end

  // The broadcast fill bus carries another bank's line in other cycles.
  always_ff @(posedge clk) begin
    if (fill_valid) begin
      fill_data_q  <= fill_data;
      fill_error_q <= fill_error;
    end
  end

  // ---------------------------------------------------------------------------
  // Miss status and victim buffer
  // ---------------------------------------------------------------------------
  logic              miss_store;
  logic [4:0]        miss_nibble;
  logic              miss_pair;
  logic [3:0]        miss_tag;
  logic [5:0]        miss_id;
  logic [1:0]        victim_way_q;
  logic [32:0]       victim_line_q;
  logic [LINE_W-1:0] victim_data_q;

  always_ff @(posedge clk) begin
    if (miss_start) begin
      miss_store    <= miss_store_in;
      miss_nibble   <= miss_nibble_in;
      miss_pair     <= miss_pair_in;
      miss_tag      <= miss_tag_in;
      miss_id       <= miss_id_in;
      victim_way_q  <= victim_way;
      victim_line_q <= victim_line;
      victim_data_q <= victim_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  logic send_evict;

  assign busy       = (state != MISS_IDLE);
  assign send_evict = (state == MISS_EVICT_REQ) && grant_q;
  assign fill_write = fill_valid_q && ((state == MISS_FILL_REQ) || (state == MISS_FILL_WAIT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= MISS_IDLE;
      fill_req_valid <= 1'b0;
      evict_valid    <= 1'b0;
    end else begin
      case (state)
        MISS_IDLE: begin
          if (miss_start && victim_dirty) begin
            state       <= MISS_EVICT_REQ;
            evict_valid <= 1'b1;
          end else if (miss_start) begin
            state          <= MISS_FILL_REQ;
            fill_req_valid <= 1'b1;
          end
        end

        MISS_EVICT_REQ: begin
          if (grant_q) begin
            state       <= MISS_EVICT_WAIT;
            evict_valid <= 1'b0;
          end
        end

        // No fill goes out before the write response, since AXI does not
        // order a read behind an earlier write.
        MISS_EVICT_WAIT: begin
          if (done_q) begin
            state          <= MISS_FILL_REQ;
            fill_req_valid <= 1'b1;
          end
        end

        MISS_FILL_REQ: begin
          if (fill_write) begin
            state          <= MISS_IDLE;
            fill_req_valid <= 1'b0;
          end else if (ready_q) begin
            state          <= MISS_FILL_WAIT;
            fill_req_valid <= 1'b0;
          end
        end

        MISS_FILL_WAIT: begin
          if (fill_write) begin
            state <= MISS_IDLE;
          end
        end

        default: begin
          state <= MISS_IDLE;
        end
      endcase
    end
  end

  // Fill request line
  always_ff @(posedge clk) begin
    if (miss_start) begin
      fill_req_line <= {miss_line_in, 3'b000};
    end
  end

  // ---------------------------------------------------------------------------
  // Eviction bus
  // ---------------------------------------------------------------------------
  // Line and data stay zero except in the one cycle the manager samples them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_line <= '0;
      evict_data <= '0;
      evt_evict  <= 1'b0;
    end else begin
      evict_line <= send_evict ? {victim_line_q, 3'b000} : 36'd0;
      evict_data <= send_evict ? victim_data_q : '0;
      evt_evict  <= send_evict;
    end
  end

  // ---------------------------------------------------------------------------
  // Fill write
  // ---------------------------------------------------------------------------
  // A failed fill writes the victim way invalid. A drain's nibbles go into the
  // filled line, which is then written dirty.
  logic [LINE_W-1:0] merged;

  assign merged    = merge_nibbles(fill_data_q, miss_nibble, miss_pair, miss_tag);
  assign fill_way  = victim_way_q;
  assign fill_set  = fill_req_line[10:3];

  always_comb begin
    if (fill_error_q) begin
      fill_wdata = '0;
      fill_wtag  = '0;
    end else if (miss_store) begin
      fill_wdata = merged;
      fill_wtag  = tag_word(fill_req_line[35:11], 1'b1, 1'b1);
    end else begin
      fill_wdata = fill_data_q;
      fill_wtag  = tag_word(fill_req_line[35:11], 1'b1, 1'b0);
    end
  end

  assign fill_touch = fill_write && !fill_error_q;

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------
  // A lookup with a good fill runs again from the head and answers as a hit.
  assign rsp_valid = fill_write && (fill_error_q || miss_store);
  assign rsp_id    = miss_id;
  assign rsp_store = miss_store;
  assign rsp_error = fill_error_q;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(miss_start && busy));
      assert (!(fill_valid_q && !fill_write));
      assert (!(done_q && state != MISS_EVICT_WAIT));
    end
  end

endmodule
