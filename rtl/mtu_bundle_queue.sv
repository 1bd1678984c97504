// =============================================================================
// mtu_bundle_queue.sv
// Bundle slots, returned tags and head register
// =============================================================================

module mtu_bundle_queue
  import mtu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Allocation at E1
  input  logic                      alloc,
  input  trace_slot_t [3:0]         alloc_slot,
  // verilator lint_off UNUSEDSIGNAL
  input  plan_t                     alloc_plan,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]                alloc_writes,
  input  logic [4:0]                alloc_sq_start,
  output logic [3:0]                tail,
  output logic [3:0]                free,
  output logic                      slot_free,

  // Lane results at E4
  // verilator lint_off UNUSEDSIGNAL
  input  lanes_t                    lane3,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0][1:0]           fwd_valid,
  input  logic [3:0][1:0][4:0]      fwd_ptr,

  // Bank responses at E7
  input  logic [BANKS-1:0]          rsp_valid,
  input  logic [BANKS-1:0]          rsp_store_done,
  input  logic [BANKS-1:0][5:0]     rsp_id,
  input  logic [BANKS-1:0][31:0]    rsp_tag,
  input  logic [BANKS-1:0]          rsp_error,

  // Head
  input  logic                      commit_next,
  output logic [1:0]                next_valid,
  output bundle_t [1:0]             next_bundle,
  output logic                      next_done,
  output bundle_t                   head_bundle,
  output logic [3:0][3:0]           head_bank_mem,
  output logic [3:0][3:0]           head_bank_primary,

  output logic                      empty
);

  bundle_t [SLOTS-1:0] slot_q;
  logic    [3:0]       head;
  logic    [3:0]       count;
  logic                commit;

  // Local copy of the commit decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit <= 1'b0;
    end else begin
      commit <= commit_next;
    end
  end

  assign free  = 4'(SLOTS) - count;
  assign empty = count == 4'd0;

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  function automatic logic [3:0] slot_after(input logic [3:0] slot);
    return (slot == 4'(SLOTS - 1)) ? 4'd0 : slot + 4'd1;
  endfunction

  // Both possible heads of the next cycle are kept as one-hot selects:
  // 0 when the head stays, 1 when it moves on. Commit picks between the
  // two finished candidates at the end of the cycle. Each select drives
  // every bit of a slot, so each operation gets its own copy, which
  // synthesis must not merge.
  logic [3:0]                 head_next;
  logic [3:0]                 count_next;
  logic [1:0][3:0]            head_choice;
  logic [1:0][3:0]            count_choice;
  logic [1:0][3:0][SLOTS-1:0] head_select;

  assign head_choice[0]  = head;
  assign head_choice[1]  = slot_after(head);
  assign count_choice[0] = count + {3'd0, alloc};
  assign count_choice[1] = count + {3'd0, alloc} - 4'd1;
  assign head_next       = commit ? head_choice[1] : head_choice[0];
  assign count_next      = commit ? count_choice[1] : count_choice[0];

  // A registered flag for a free slot serves the intake's allocation check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head      <= 4'd0;
      tail      <= 4'd0;
      count     <= 4'd0;
      slot_free <= 1'b1;
    end else begin
      head      <= head_next;
      count     <= count_next;
      slot_free <= count_next != 4'(SLOTS);
      if (alloc) begin
        tail <= slot_after(tail);
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (!rst_n) begin
        head_select[0][i] <= SLOTS'(1);
        head_select[1][i] <= SLOTS'(2);
      end else if (commit) begin
        head_select[0][i] <= head_select[1][i];
        head_select[1][i] <= {head_select[1][i][SLOTS-2:0], head_select[1][i][SLOTS-1]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Response capture
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0][3:0]       response_hit;
  logic [SLOTS-1:0][3:0][7:0]  response_tag;
  logic [SLOTS-1:0][3:0]       response_error;
  logic [BANKS-1:0][SLOTS-1:0][3:0] bank_for;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int r = 0; r < 4; r++) begin
          bank_for[b][s][r] = rsp_valid[b] & ~rsp_store_done[b] & (rsp_id[b] == {4'(s), 2'(r)});
        end
      end
    end

    for (int s = 0; s < SLOTS; s++) begin
      for (int i = 0; i < 4; i++) begin
        response_hit[s][i]   = slot_q[s].op[i].memory & slot_q[s].op[i].hit & ~slot_q[s].op[i].done
                             & bank_for[slot_q[s].op[i].bank][s][slot_q[s].op[i].request];
        response_tag[s][i]   = rsp_tag[slot_q[s].op[i].bank][8*i +: 8];
        response_error[s][i] = rsp_error[slot_q[s].op[i].bank];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot writes
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (alloc) begin
      slot_q[tail].sq_start <= alloc_sq_start;
      for (int i = 0; i < 4; i++) begin
        slot_q[tail].op[i].valid      <= alloc_slot[i].valid;
        slot_q[tail].op[i].kind       <= alloc_slot[i].kind;
        slot_q[tail].op[i].rule_class <= alloc_slot[i].rule_class;
        slot_q[tail].op[i].writes     <= alloc_writes[i];
        slot_q[tail].op[i].rd         <= alloc_slot[i].rd;
        slot_q[tail].op[i].rs1        <= alloc_slot[i].rs1;
        slot_q[tail].op[i].rs2        <= alloc_slot[i].rs2;
        slot_q[tail].op[i].ident      <= alloc_slot[i].ident;
        slot_q[tail].op[i].addr_low   <= alloc_slot[i].addr[14:2];
        slot_q[tail].op[i].memory     <= alloc_plan.memory[i];
        slot_q[tail].op[i].store      <= alloc_plan.store[i];
        slot_q[tail].op[i].hit        <= 1'b0;
        slot_q[tail].op[i].pair       <= 1'b0;
        slot_q[tail].op[i].fwd_valid  <= 2'b00;
        slot_q[tail].op[i].tag        <= 8'd0;
        slot_q[tail].op[i].error      <= 1'b0;
        slot_q[tail].op[i].done       <= ~alloc_plan.memory[i];
      end
    end

    if (lane3.valid) begin
      for (int l = 0; l < 2; l++) begin
        for (int i = 0; i < 4; i++) begin
          if (lane3.lane_use[l][i]) begin
            slot_q[lane3.slot].op[i].hit       <= lane3.lane_hit[l];
            slot_q[lane3.slot].op[i].pair      <= lane3.pair[i];
            slot_q[lane3.slot].op[i].bank      <= lane3.lane_line[l][2:0];
            slot_q[lane3.slot].op[i].request   <= lane3.lane_request[l];
            slot_q[lane3.slot].op[i].fwd_valid <= fwd_valid[i];
            slot_q[lane3.slot].op[i].fwd_ptr   <= fwd_ptr[i];
            slot_q[lane3.slot].op[i].done      <= ~lane3.lane_hit[l];
          end
        end
      end
    end

    for (int s = 0; s < SLOTS; s++) begin
      for (int i = 0; i < 4; i++) begin
        if (response_hit[s][i]) begin
          slot_q[s].op[i].tag   <= response_tag[s][i];
          slot_q[s].op[i].error <= response_error[s][i];
          slot_q[s].op[i].done  <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head register, with responses of this edge
  // ---------------------------------------------------------------------------
  // The candidate slots are picked from registers first, and the bank
  // responses are then matched against the picked fields only, which keeps
  // the response ports short of the slot multiplexer. The policy reads the
  // candidates without this edge's responses and takes the bank tags from
  // the head register at E8.
  bundle_t [1:0] candidate;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      candidate[c] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (head_select[c][0][s]) begin
          candidate[c].sq_start = candidate[c].sq_start | slot_q[s].sq_start;
        end
        for (int i = 0; i < 4; i++) begin
          if (head_select[c][i][s]) begin
            candidate[c].op[i] = candidate[c].op[i] | slot_q[s].op[i];
          end
        end
      end

      // Only a slot filled before this edge can be the next head. Candidate
      // 1 is used only with a commit, so at least one bundle is present.
      next_valid[c]  = count > 4'(c);
      next_bundle[c] = candidate[c];
    end
  end

  // The local commit copy picks the head before the responses are matched,
  // so that each response meets one set of compares.
  bundle_t              head_pick;
  logic                 head_pick_valid;
  logic [3:0]           head_pick_slot;
  logic [3:0]           head_hit;
  logic [3:0][7:0]      head_tag;
  logic [3:0]           head_error;
  logic [3:0][7:0]      head_tag_next;
  logic [3:0][3:0]      bank_mem_next;

  always_comb begin
    head_pick       = commit ? candidate[1] : candidate[0];
    head_pick_valid = commit ? next_valid[1] : next_valid[0];
    head_pick_slot  = commit ? head_choice[1] : head_choice[0];

    for (int i = 0; i < 4; i++) begin
      head_hit[i]   = 1'b0;
      head_tag[i]   = 8'd0;
      head_error[i] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (head_pick.op[i].bank == 3'(b)) begin
          head_hit[i]   = rsp_valid[b] & ~rsp_store_done[b]
                        & (rsp_id[b] == {head_pick_slot, head_pick.op[i].request});
          head_tag[i]   = rsp_tag[b][8*i +: 8];
          head_error[i] = rsp_error[b];
        end
      end
      head_hit[i] = head_hit[i] & head_pick.op[i].memory & head_pick.op[i].hit & ~head_pick.op[i].done;
    end

    next_done = head_pick_valid;
    for (int i = 0; i < 4; i++) begin
      next_done = next_done & (head_pick.op[i].done | head_hit[i]);
    end

    // Bank nibbles of the memory operand, the tags that no older store
    // supplies, already masked for the E8 evaluation. A load's primary
    // operand is its memory tag.
    for (int i = 0; i < 4; i++) begin
      head_tag_next[i] = head_hit[i] ? head_tag[i] : head_pick.op[i].tag;
      bank_mem_next[i] = 4'd0;
      if (head_pick_valid & head_pick.op[i].memory & head_pick.op[i].hit) begin
        if (!head_pick.op[i].fwd_valid[0]) begin
          bank_mem_next[i] = bank_mem_next[i] | head_tag_next[i][3:0];
        end
        if (head_pick.op[i].pair & !head_pick.op[i].fwd_valid[1]) begin
          bank_mem_next[i] = bank_mem_next[i] | head_tag_next[i][7:4];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      head_bank_mem[i]     <= bank_mem_next[i];
      head_bank_primary[i] <= (head_pick.op[i].valid & (head_pick.op[i].kind == KIND_LOAD)) ? bank_mem_next[i] : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    head_bundle <= head_pick;
    for (int i = 0; i < 4; i++) begin
      if (head_hit[i]) begin
        head_bundle.op[i].tag   <= head_tag[i];
        head_bundle.op[i].error <= head_error[i];
        head_bundle.op[i].done  <= 1'b1;
      end
    end
  end

endmodule
