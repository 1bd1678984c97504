// =============================================================================
// mtu_intake.sv
// Trace register with skid, request split and slot allocation
// =============================================================================

module mtu_intake
  import mtu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_port_n,
  input  logic                 scan_mode,

  input  logic                 trace_valid,
  output logic                 trace_ready,
  input  logic [383:0]         trace_data,

  input  logic                 cfg_hold,
  input  logic                 banks_ready,
  input  logic [511:0]         cfg_rules,
  input  logic                 hold_next,

  input  logic [3:0]           bq_tail,
  input  logic [3:0]           bq_free,
  input  logic                 bq_slot_free,
  input  logic                 commit_next,
  input  logic [4:0]           sq_tail,
  input  logic [4:0]           sq_free,
  input  logic [4:1]           sq_free_for,
  input  logic [1:0]           sq_retire,

  output logic                 alloc,
  output trace_slot_t [3:0]    alloc_slot,
  output plan_t                alloc_plan,
  output logic [3:0]           alloc_writes,

  output logic [1:0]           lane_present,
  output logic [1:0][40:0]     lane_block,
  output issue_t               issue,

  output logic                 ready_state,
  output logic                 idle
);

  // ---------------------------------------------------------------------------
  // Request plan at the port
  // ---------------------------------------------------------------------------
  trace_slot_t [3:0] in_slot;
  plan_t             in_plan;
  logic [3:0][3:0]   same_block;
  logic [3:0]        leader;
  logic [3:0][2:0]   leaders_below;
  logic [3:0][2:0]   stores_below;
  logic [1:0][3:0]   in_leader;

  assign in_slot = trace_data;

  always_comb begin
    in_plan = '0;
    same_block = '0;

    for (int i = 0; i < 4; i++) begin
      in_plan.memory[i] = in_slot[i].valid & (in_slot[i].kind == KIND_LOAD | in_slot[i].kind == KIND_STORE);
      in_plan.store[i]  = in_slot[i].valid & (in_slot[i].kind == KIND_STORE);
    end

    for (int i = 1; i < 4; i++) begin
      for (int j = 0; j < i; j++) begin
        same_block[i][j] = in_plan.memory[i] & in_plan.memory[j] & (in_slot[i].addr[47:7] == in_slot[j].addr[47:7]);
      end
    end

    for (int i = 0; i < 4; i++) begin
      leader[i] = in_plan.memory[i] & ~|same_block[i];
    end

    for (int i = 0; i < 4; i++) begin
      leaders_below[i] = 3'd0;
      stores_below[i]  = 3'd0;
      for (int j = 0; j < i; j++) begin
        leaders_below[i] = leaders_below[i] + {2'b00, leader[j]};
        stores_below[i]  = stores_below[i] + {2'b00, in_plan.store[j]};
      end
    end
    in_plan.requests = leaders_below[3] + {2'b00, leader[3]};
    in_plan.stores   = stores_below[3] + {2'b00, in_plan.store[3]};

    // Request index follows the lowest slot of the same block
    for (int i = 0; i < 4; i++) begin
      in_plan.request[i]    = leaders_below[i][1:0];
      in_plan.store_rank[i] = stores_below[i][1:0];
      for (int j = i - 1; j >= 0; j--) begin
        if (same_block[i][j]) begin
          in_plan.request[i] = leaders_below[j][1:0];
        end
      end
    end

    for (int i = 0; i < 4; i++) begin
      if (leader[i]) begin
        in_plan.leader[leaders_below[i][1:0]] = 2'(i);
      end
    end

    // One-hot leaders of the first issue cycle
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < 4; i++) begin
        in_leader[l][i] = leader[i] & (leaders_below[i] == 3'(l));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Local copies of the stall and commit decisions
  // ---------------------------------------------------------------------------
  logic hold;
  logic commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
    end
  end

  // Cleared through commit_next during reset
  always_ff @(posedge clk) begin
    commit <= commit_next;
  end

  // ---------------------------------------------------------------------------
  // E0 register and skid
  // ---------------------------------------------------------------------------
  logic              ready_q;
  logic              e0_valid;
  logic              e0_second;
  logic              e0_block;
  trace_slot_t [3:0] e0_slot;
  plan_t             e0_plan;
  logic [3:0]        e0_bundle;
  logic [4:0]        e0_seq;
  logic [4:0]        e0_sq_start;

  logic              skid_valid;
  trace_slot_t [3:0] skid_slot;
  plan_t             skid_plan;
  logic [1:0][3:0]   skid_leader;
  logic [1:0][3:0]   lane_leader;

  logic              accept;
  logic              first_issue;
  logic              issue_ok;
  logic              e0_leave;
  logic              e0_take;
  logic              e0_valid_next;
  logic              e0_second_next;
  logic              skid_valid_next;
  logic [2:0]        e0_requests_next;
  logic [2:0]        e0_stores_next;
  logic [4:0]        seq_q;

  // trace_ready drops as soon as rst_n falls, ahead of the synchronous
  // clear of ready_q, so that no bundle is taken at the first edge of a clk
  // reset. A synchronizer of its own gates it, as the AXI manager's gates
  // the AXI valids and readies, because the main one drives the synchronous
  // reset of every register through a large tree.
  logic rst_trace_n;

  mtu_reset_sync u_port_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_port_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_trace_n)
  );

  assign trace_ready = ready_q & ~e0_block & rst_trace_n;
  assign accept      = trace_valid & trace_ready;

  assign first_issue = e0_valid & ~e0_second;
  logic [4:0] sq_enough;

  assign sq_enough   = {sq_free_for, 1'b1};
  assign issue_ok    = e0_valid & ~hold & (e0_second | (bq_slot_free & sq_enough[e0_plan.stores]));
  assign alloc       = issue_ok & ~e0_second;
  assign e0_leave    = issue_ok & (e0_second | (e0_plan.requests <= 3'd2));
  assign e0_take     = ~e0_valid | e0_leave;

  always_comb begin
    e0_valid_next   = e0_valid;
    e0_second_next  = e0_second;
    skid_valid_next = skid_valid;
    e0_requests_next = e0_plan.requests;
    e0_stores_next   = e0_plan.stores;

    if (issue_ok & ~e0_leave) begin
      e0_second_next = 1'b1;
    end

    if (e0_take) begin
      e0_second_next = 1'b0;
      if (skid_valid) begin
        e0_valid_next   = 1'b1;
        skid_valid_next = 1'b0;
        e0_requests_next = skid_plan.requests;
        e0_stores_next   = skid_plan.stores;
      end else if (accept) begin
        e0_valid_next = 1'b1;
        e0_requests_next = in_plan.requests;
        e0_stores_next   = in_plan.stores;
      end else begin
        e0_valid_next = 1'b0;
      end
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e0_valid   <= 1'b0;
      e0_second  <= 1'b0;
      e0_block   <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      e0_valid   <= e0_valid_next;
      e0_second  <= e0_second_next;
      e0_block   <= e0_valid_next & ~e0_second_next & (e0_requests_next > 3'd2);
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (e0_take) begin
      if (skid_valid) begin
        e0_slot <= skid_slot;
        e0_plan <= skid_plan;
      end else begin
        e0_slot <= in_slot;
        e0_plan <= in_plan;
      end
    end

    if (~e0_take & accept) begin
      skid_slot   <= in_slot;
      skid_plan   <= in_plan;
      skid_leader <= in_leader;
    end

    // The leading slot of each lane is kept one-hot for the cycle ahead, so
    // that the region compare at E1 starts from a register and not from the
    // issue phase.
    if (e0_take) begin
      lane_leader <= skid_valid ? skid_leader : in_leader;
    end else if (issue_ok & ~e0_leave) begin
      for (int l = 0; l < 2; l++) begin
        lane_leader[l] <= 4'(1 << e0_plan.leader[2 + l]);
      end
    end

    if (alloc) begin
      e0_bundle   <= bq_tail;
      e0_seq      <= seq_q;
      e0_sq_start <= sq_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_q <= 5'd0;
    end else if (alloc) begin
      seq_q <= seq_q + 5'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready for the next bundle
  // ---------------------------------------------------------------------------
  // Slot and store-queue checks use next-state counts, so that a bundle
  // accepted in the coming cycle always finds its slot and entries.
  // Retirement arrives late from the store queue, so the store-queue check
  // is done for every count it can add and picks the answer last.
  logic [4:0]      slots_free_kept;
  logic [4:0]      slots_pending_next;
  logic [1:0]      slots_room;
  logic [5:0]      sq_free_kept;
  logic [5:0]      sq_pending_next;
  logic [3:0]      sq_room;
  logic            e0_unallocated_next;
  logic            ready_next;

  assign e0_unallocated_next = e0_valid_next & ~e0_second_next;

  always_comb begin
    slots_free_kept    = {1'b0, bq_free} - {4'd0, alloc};
    slots_pending_next = {4'd0, e0_unallocated_next} + {4'd0, skid_valid_next};

    sq_free_kept    = {1'b0, sq_free} - (alloc ? {3'd0, e0_plan.stores} : 6'd0);
    sq_pending_next = (e0_unallocated_next ? {3'd0, e0_stores_next} : 6'd0)
                    + (skid_valid_next ? {3'd0, skid_plan.stores} : 6'd0);

    for (int k = 0; k < 2; k++) begin
      slots_room[k] = (slots_free_kept + 5'(k)) > slots_pending_next;
    end
    for (int k = 0; k < 4; k++) begin
      sq_room[k] = (sq_free_kept + 6'(k)) > sq_pending_next;
    end
  end

  assign ready_next = banks_ready & ~cfg_hold & ~skid_valid_next
                    & slots_room[commit]
                    & sq_room[sq_retire];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign ready_state = ready_q;
  assign idle        = ~e0_valid & ~skid_valid & ~issue.valid;

  // ---------------------------------------------------------------------------
  // Lane selection for this issue cycle
  // ---------------------------------------------------------------------------
  issue_t     issue_next;
  logic [1:0][1:0] phase_request;

  always_comb begin
    issue_next = '0;
    issue_next.valid    = issue_ok;
    issue_next.slot     = first_issue ? bq_tail : e0_bundle;
    issue_next.seq      = first_issue ? seq_q : e0_seq;
    issue_next.sq_start = first_issue ? sq_tail : e0_sq_start;

    for (int l = 0; l < 2; l++) begin
      phase_request[l]  = e0_second ? 2'(2 + l) : 2'(l);
      lane_present[l]   = {1'b0, phase_request[l]} < e0_plan.requests;
      lane_block[l]     = '0;
      for (int i = 0; i < 4; i++) begin
        lane_block[l] = lane_block[l] | ({41{lane_leader[l][i]}} & e0_slot[i].addr[47:7]);
      end
      issue_next.lane_valid[l]   = issue_ok & lane_present[l];
      issue_next.lane_request[l] = phase_request[l];
      for (int i = 0; i < 4; i++) begin
        issue_next.lane_use[l][i] = lane_present[l] & e0_plan.memory[i] & (e0_plan.request[i] == phase_request[l]);
      end
    end

    for (int i = 0; i < 4; i++) begin
      issue_next.addr_low[i]     = e0_slot[i].addr[6:0];
      issue_next.size_double[i]  = e0_slot[i].size == 2'd3;
      issue_next.memory[i]       = e0_plan.memory[i];
      issue_next.store[i]        = e0_plan.store[i];
      issue_next.store_writes[i] = e0_plan.store[i] & alloc_writes[i];
      issue_next.store_rank[i]   = e0_plan.store_rank[i];
    end
  end

  logic stage_load;

  assign stage_load = ~hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue.valid <= 1'b0;
    end else if (stage_load) begin
      issue.valid <= issue_next.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      issue.slot         <= issue_next.slot;
      issue.seq          <= issue_next.seq;
      issue.sq_start     <= issue_next.sq_start;
      issue.lane_valid   <= issue_next.lane_valid;
      issue.lane_use     <= issue_next.lane_use;
      issue.lane_request <= issue_next.lane_request;
      issue.addr_low     <= issue_next.addr_low;
      issue.size_double  <= issue_next.size_double;
      issue.memory       <= issue_next.memory;
      issue.store        <= issue_next.store;
      issue.store_writes <= issue_next.store_writes;
      issue.store_rank   <= issue_next.store_rank;
    end
  end

  assign alloc_slot = e0_slot;
  assign alloc_plan = e0_plan;

  // Whether the rule of each slot writes a result, kept in the bundle slot
  // so that the policy does not wait on the rule table for it
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      alloc_writes[i] = |cfg_rules[32*e0_slot[i].rule_class + RULE_OP +: 2];
    end
  end

endmodule
