// =============================================================================
// mtu_store_queue.sv
// Store queue with forwarding select, drain and retirement
// =============================================================================

module mtu_store_queue
  import mtu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Reservation at E1
  input  logic                          alloc,
  input  trace_slot_t [3:0]             alloc_slot,
  // verilator lint_off UNUSEDSIGNAL
  input  plan_t                         alloc_plan,
  // verilator lint_on UNUSEDSIGNAL
  output logic [4:0]                    tail,
  output logic [4:0]                    free,
  output logic [1:0]                    retire,

  // Line and nibbles at E2
  input  logic                          stage_load,
  // verilator lint_off UNUSEDSIGNAL
  input  lanes_t                        lanes_next,
  // verilator lint_on UNUSEDSIGNAL

  // Issue to the banks, forwarding select at E3
  // verilator lint_off UNUSEDSIGNAL
  input  lanes_t                        lanes,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                          lanes_go,
  output lanes_t                        lane3,
  output logic [3:0][1:0]               fwd_valid,
  output logic [3:0][1:0][4:0]          fwd_ptr,

  // Commit
  input  logic                          commit,
  input  logic [3:0]                    commit_store,
  input  logic [3:0][4:0]               commit_ptr,
  input  logic [3:0][3:0]               commit_tag,
  output logic [SQ_DEPTH-1:0][3:0]      entry_tag,
  output logic [SQ_DEPTH-1:0][1:0]      entry_slot,

  // Drain
  output logic                          drain_valid,
  output bank_request_t                 drain_request,
  output logic [2:0]                    drain_bank_out,
  input  logic                          drain_go,
  input  logic [BANKS-1:0]              rsp_valid,
  input  logic [BANKS-1:0]              rsp_store_done,
  input  logic [BANKS-1:0][5:0]         rsp_id,
  input  logic [BANKS-1:0]              rsp_error,

  // Failed drains
  output logic                          error_valid,
  output logic [35:0]                   error_line,
  output logic [19:0]                   error_ident,
  input  logic                          error_take,

  output logic                          empty
);

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  logic [4:0]                    head;
  logic [4:0]                    drain_ptr;
  logic [SQ_DEPTH-1:0][19:0]     ident;
  logic [SQ_DEPTH-1:0][35:0]     line;
  logic [SQ_DEPTH-1:0][4:0]      nibble;
  logic [SQ_DEPTH-1:0]           pair;
  logic [SQ_DEPTH-1:0]           writes;
  logic [SQ_DEPTH-1:0]           committed;
  logic [SQ_DEPTH-1:0]           drained;
  logic [SQ_DEPTH-1:0]           done;
  logic [SQ_DEPTH-1:0]           failed;
  logic [SQ_DEPTH-1:0][4:0]      wait_seq;
  logic [SQ_DEPTH-1:0]           wait_done;

  assign free  = 5'd16 - (tail - head);
  assign empty = head == tail;

  // ---------------------------------------------------------------------------
  // Commit order and issue history
  // ---------------------------------------------------------------------------
  // A drain waits for the youngest bundle that sent a lookup to the same
  // bank ahead of it, because only such a lookup can have picked this
  // entry and missed its merge. Lookups of the drain's own cycle queue
  // ahead of it.
  logic [4:0]            commit_seq;
  logic [BANKS-1:0][4:0] issued_seq;
  logic [BANKS-1:0]      issued_pending;
  logic [BANKS-1:0]      issue_now;
  logic [BANKS-1:0]      issued_commits;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      issue_now[b]      = lanes_go & ((lanes.lane_hit[0] & (lanes.lane_line[0][2:0] == 3'(b)))
                                    | (lanes.lane_hit[1] & (lanes.lane_line[1][2:0] == 3'(b))));
      issued_commits[b] = commit & (commit_seq == issued_seq[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_seq     <= 5'd0;
      issued_pending <= '0;
    end else begin
      if (commit) begin
        commit_seq <= commit_seq + 5'd1;
      end
      for (int b = 0; b < BANKS; b++) begin
        if (issue_now[b]) begin
          issued_pending[b] <= 1'b1;
        end else if (issued_commits[b]) begin
          issued_pending[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (issue_now[b]) begin
        issued_seq[b] <= lanes.seq;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Drain in program order after commit
  // ---------------------------------------------------------------------------
  logic [3:0] drain_index;
  logic [2:0] drain_bank;
  logic       drain_ready;
  logic       drain_skip;

  assign drain_index = drain_ptr[3:0];
  assign drain_bank  = line[drain_index][2:0];
  assign drain_bank_out = drain_bank;
  assign drain_ready = (drain_ptr != tail) & committed[drain_index];
  assign drain_valid = drain_ready & writes[drain_index];
  assign drain_skip  = drain_ready & ~writes[drain_index];

  always_comb begin
    drain_request          = '0;
    drain_request.store    = 1'b1;
    drain_request.line     = line[drain_index][35:3];
    drain_request.use_mask = 4'b0001;
    drain_request.nibble   = {15'd0, nibble[drain_index]};
    drain_request.pair     = {3'd0, pair[drain_index]};
    drain_request.tag      = entry_tag[drain_index];
    drain_request.id       = {2'b00, drain_index};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_ptr <= 5'd0;
    end else if (drain_go | drain_skip) begin
      drain_ptr <= drain_ptr + 5'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Retirement from the head, up to two a cycle
  // ---------------------------------------------------------------------------
  logic [1:0][3:0] head_index;
  logic [1:0]      head_ready;
  logic [1:0]      head_failed;
  logic [4:0]      drained_ahead;
  logic            retire_first;
  logic            retire_second;

  assign drained_ahead = drain_ptr - head;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      head_index[k]  = 4'(head[3:0] + 4'(k));
      head_ready[k]  = (drained_ahead > 5'(k))
                     & (~writes[head_index[k]]
                        | (done[head_index[k]]
                           & (wait_done[head_index[k]] | (commit & (commit_seq == wait_seq[head_index[k]]))))) ;
      head_failed[k] = writes[head_index[k]] & failed[head_index[k]];
    end
  end

  // Error path uses the registered wait flag only, because commit itself
  // depends on a pending bus record.
  assign error_valid   = (drained_ahead != 5'd0) & head_failed[0] & done[head_index[0]] & wait_done[head_index[0]];
  assign error_line    = line[head_index[0]];
  assign error_ident   = ident[head_index[0]];
  assign retire_first  = head_ready[0] & (~head_failed[0] | (error_valid & error_take));
  assign retire_second = retire_first & ~head_failed[0] & head_ready[1] & ~head_failed[1];
  assign retire        = {1'b0, retire_first} + {1'b0, retire_second};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 5'd0;
      tail <= 5'd0;
    end else begin
      head <= head + {3'd0, retire};
      if (alloc) begin
        tail <= tail + {2'b00, alloc_plan.stores};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry updates
  // ---------------------------------------------------------------------------
  logic [3:0][3:0]           alloc_index;
  logic [3:0][3:0]           address_index;
  logic [3:0]                address_write;
  logic [SQ_DEPTH-1:0]       entry_write;
  logic [SQ_DEPTH-1:0]       entry_lane;
  logic [SQ_DEPTH-1:0][4:0]  entry_nibble;
  logic [SQ_DEPTH-1:0]       entry_pair;
  logic [SQ_DEPTH-1:0]       entry_writes;

  // Each entry takes its line from one of the two lanes, so the wide
  // field needs a single two-way select.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      alloc_index[i]   = 4'(tail[3:0] + {2'b00, alloc_plan.store_rank[i]});
      address_index[i] = 4'(lanes_next.sq_start[3:0] + {2'b00, lanes_next.store_rank[i]});
      address_write[i] = stage_load & lanes_next.valid & lanes_next.store[i]
                       & (lanes_next.lane_use[0][i] | lanes_next.lane_use[1][i]);
    end

    for (int e = 0; e < SQ_DEPTH; e++) begin
      entry_write[e]  = 1'b0;
      entry_lane[e]   = 1'b0;
      entry_nibble[e] = 5'd0;
      entry_pair[e]   = 1'b0;
      entry_writes[e] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (address_write[i] & (address_index[i] == 4'(e))) begin
          entry_write[e]  = 1'b1;
          entry_lane[e]   = entry_lane[e] | lanes_next.lane_use[1][i];
          entry_nibble[e] = entry_nibble[e] | lanes_next.nibble[i];
          entry_pair[e]   = entry_pair[e] | lanes_next.pair[i];
          entry_writes[e] = entry_writes[e] | lanes_next.store_writes[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (alloc & alloc_plan.store[i]) begin
        entry_slot[alloc_index[i]] <= 2'(i);
        ident[alloc_index[i]]      <= alloc_slot[i].ident;
      end
    end

    for (int e = 0; e < SQ_DEPTH; e++) begin
      if (entry_write[e]) begin
        line[e]   <= entry_lane[e] ? lanes_next.lane_line[1] : lanes_next.lane_line[0];
        nibble[e] <= entry_nibble[e];
        pair[e]   <= entry_pair[e];
      end
    end

    for (int i = 0; i < 4; i++) begin
      if (commit & commit_store[i]) begin
        entry_tag[commit_ptr[i][3:0]] <= commit_tag[i];
      end
    end

    if (drain_go) begin
      wait_seq[drain_index] <= issue_now[drain_bank] ? lanes.seq : issued_seq[drain_bank];
    end
  end

  // Control bits are cleared at reservation, so no reset is needed for
  // entries outside the head-to-tail range.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (alloc & alloc_plan.store[i]) begin
        writes[alloc_index[i]]    <= 1'b0;
        committed[alloc_index[i]] <= 1'b0;
        drained[alloc_index[i]]   <= 1'b0;
        done[alloc_index[i]]      <= 1'b0;
        failed[alloc_index[i]]    <= 1'b0;
        wait_done[alloc_index[i]] <= 1'b0;
      end
    end

    for (int e = 0; e < SQ_DEPTH; e++) begin
      if (entry_write[e]) begin
        writes[e] <= entry_writes[e];
      end
    end

    for (int i = 0; i < 4; i++) begin
      if (commit & commit_store[i]) begin
        committed[commit_ptr[i][3:0]] <= 1'b1;
      end
    end

    if (drain_go) begin
      drained[drain_index]   <= 1'b1;
      wait_done[drain_index] <= ~issue_now[drain_bank] & (~issued_pending[drain_bank] | issued_commits[drain_bank]);
    end

    for (int e = 0; e < SQ_DEPTH; e++) begin
      if (commit & drained[e] & (wait_seq[e] == commit_seq)) begin
        wait_done[e] <= 1'b1;
      end
    end

    for (int b = 0; b < BANKS; b++) begin
      if (rsp_valid[b] & rsp_store_done[b]) begin
        done[rsp_id[b][3:0]]   <= 1'b1;
        failed[rsp_id[b][3:0]] <= rsp_error[b];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // E3 lane register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane3.valid <= 1'b0;
    end else begin
      lane3.valid <= lanes_go;
    end
  end

  always_ff @(posedge clk) begin
    if (lanes_go) begin
      lane3.slot         <= lanes.slot;
      lane3.seq          <= lanes.seq;
      lane3.sq_start     <= lanes.sq_start;
      lane3.lane_valid   <= lanes.lane_valid;
      lane3.lane_hit     <= lanes.lane_hit;
      lane3.lane_line    <= lanes.lane_line;
      lane3.lane_use     <= lanes.lane_use;
      lane3.lane_request <= lanes.lane_request;
      lane3.nibble       <= lanes.nibble;
      lane3.pair         <= lanes.pair;
      lane3.memory       <= lanes.memory;
      lane3.store        <= lanes.store;
      lane3.store_writes <= lanes.store_writes;
      lane3.store_rank   <= lanes.store_rank;
    end
  end

  // ---------------------------------------------------------------------------
  // Youngest older store per nibble
  // ---------------------------------------------------------------------------
  logic [1:0][SQ_DEPTH-1:0]         line_match;
  logic [SQ_DEPTH-1:0][3:0]         distance;
  logic [SQ_DEPTH-1:0]              below_head;
  logic [3:0][4:0]                  older_count;
  logic [3:0][1:0][SQ_DEPTH-1:0]    candidate;
  logic [3:0][1:0][SQ_DEPTH-1:0]    candidate_low;
  logic [3:0][1:0][SQ_DEPTH-1:0]    candidate_high;
  logic [3:0][4:0]                  probe;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int e = 0; e < SQ_DEPTH; e++) begin
        line_match[l][e] = writes[e] & (line[e] == lane3.lane_line[l]);
      end
    end

    for (int e = 0; e < SQ_DEPTH; e++) begin
      distance[e]   = 4'(e) - head[3:0];
      below_head[e] = 4'(e) < head[3:0];
    end

    for (int i = 0; i < 4; i++) begin
      older_count[i] = lane3.sq_start + {3'd0, lane3.store_rank[i]} - head;
      probe[i]       = lane3.nibble[i];
      for (int e = 0; e < SQ_DEPTH; e++) begin
        candidate[i][0][e] = (lane3.lane_use[1][i] ? line_match[1][e] : line_match[0][e])
                           & ({1'b0, distance[e]} < older_count[i])
                           & (nibble[e][4:1] == probe[i][4:1])
                           & ((nibble[e][0] == probe[i][0]) | pair[e]);
        candidate[i][1][e] = (lane3.lane_use[1][i] ? line_match[1][e] : line_match[0][e])
                           & ({1'b0, distance[e]} < older_count[i])
                           & (nibble[e][4:1] == probe[i][4:1])
                           & (nibble[e][0] | pair[e]);
      end
    end

    for (int i = 0; i < 4; i++) begin
      for (int n = 0; n < 2; n++) begin
        candidate_low[i][n]  = candidate[i][n] & below_head;
        candidate_high[i][n] = candidate[i][n] & ~below_head;
        fwd_valid[i][n] = |candidate[i][n] & lane3.memory[i] & ((lane3.lane_use[0][i] & lane3.lane_hit[0]) | (lane3.lane_use[1][i] & lane3.lane_hit[1]));
        if (n == 1) begin
          fwd_valid[i][n] = fwd_valid[i][n] & lane3.pair[i];
        end
        fwd_ptr[i][n] = 5'd0;
        if (|candidate_low[i][n]) begin
          for (int e = 0; e < SQ_DEPTH; e++) begin
            if (candidate_low[i][n][e]) begin
              fwd_ptr[i][n] = {~head[4], 4'(e)};
            end
          end
        end else begin
          for (int e = 0; e < SQ_DEPTH; e++) begin
            if (candidate_high[i][n][e]) begin
              fwd_ptr[i][n] = {head[4], 4'(e)};
            end
          end
        end
      end
    end
  end

endmodule
