// =============================================================================
// mtu_policy.sv
// Register tags, rule evaluation and commit of the head bundle
// =============================================================================

module mtu_policy
  import mtu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [511:0]              cfg_rules,

  // Head of the bundle queue
  input  logic [1:0]                next_valid,
  input  bundle_t [1:0]             next_bundle,
  input  logic                      next_done,
  input  bundle_t                   head_bundle,
  input  logic [3:0][3:0]           head_bank_mem,
  input  logic [3:0][3:0]           head_bank_primary,
  output logic                      commit_next,

  // Store queue
  input  logic [SQ_DEPTH-1:0][3:0]  entry_tag,
  input  logic [SQ_DEPTH-1:0][1:0]  entry_slot,
  output logic [3:0]                commit_store,
  output logic [3:0][4:0]           commit_ptr,
  output logic [3:0][3:0]           commit_tag,
  input  logic                      drain_error_valid_next,
  input  logic [35:0]               drain_error_line,
  input  logic [19:0]               drain_error_ident,
  output logic                      drain_error_take_next,

  // Eviction errors
  input  logic                      bus_err_valid,
  input  logic [35:0]               bus_err_line,
  output logic [2:0]                bus_err_waiting,

  // Violation port
  output logic                      viol_valid,
  input  logic                      viol_ready,
  output logic [63:0]               viol_data,

  output logic [2:0]                viol_written,
  output logic                      bus_written
);

  // ---------------------------------------------------------------------------
  // Tag sources, one per operand
  // ---------------------------------------------------------------------------
  // value: register or store-queue tag read at E7
  // late:  one-hot of the operations that committed at that edge
  // chain: one-hot of older operations of the same bundle
  typedef struct packed {
    logic [3:0] value;
    logic [3:0] late;
    logic [3:0] chain;
  } source_t;

  typedef struct packed {
    logic       check_rs1;
    logic       check_rs2;
    logic       check_mem;
    logic [3:0] mask_rs1;
    logic [3:0] mask_rs2;
    logic [3:0] mask_mem;
    logic [3:0] keep_primary;
    logic [3:0] keep_secondary;
    logic [3:0] constant;
    logic       writes_reg;
    logic       writes_mem;
    logic       report;
    source_t    rs1;
    source_t    rs2;
    source_t    mem;
    source_t    primary;
    source_t    secondary;
  } prepared_t;

  prepared_t [3:0] prep_next;
  prepared_t [3:0] prep;

  logic [REGISTERS-1:0][3:0] register_tag;
  logic [3:0][3:0]           last_result;
  logic [3:0][3:0]           result;

  // ---------------------------------------------------------------------------
  // E7: rule words, register and store-queue reads of the next head
  // ---------------------------------------------------------------------------
  // Both possible next heads are prepared, the one behind a head that
  // stays (0) and the one behind a committing head (1). Commit arrives late,
  // so it only picks between the two finished sets at the register.
  for (genvar c = 0; c < 2; c++) begin : g_choice
    localparam logic COMMITS = 1'(c);

    bundle_t              candidate;
    prepared_t [3:0]      choice;
    logic [3:0][31:0]     rule;
    logic [3:0]           is_alu;
    logic [3:0]           is_load;
    logic [3:0]           is_store;
    logic [3:0]           is_branch;
    logic [3:0]           next_writes_reg;
    logic [3:0][1:0]      nibble_used;
    logic [3:0][1:0][4:0] own_offset;
    logic [3:0][1:0][4:0] late_offset;

    always_comb begin
      candidate = next_bundle[c];
      choice    = '0;

      for (int i = 0; i < 4; i++) begin
        rule[i]      = cfg_rules[32*candidate.op[i].rule_class +: 32];
        is_alu[i]    = candidate.op[i].valid & (candidate.op[i].kind == KIND_ALU);
        is_load[i]   = candidate.op[i].valid & (candidate.op[i].kind == KIND_LOAD);
        is_store[i]  = candidate.op[i].valid & (candidate.op[i].kind == KIND_STORE);
        is_branch[i] = candidate.op[i].valid & (candidate.op[i].kind == KIND_BRANCH);
        next_writes_reg[i] = (is_alu[i] | is_load[i]) & candidate.op[i].writes;
      end

      for (int i = 0; i < 4; i++) begin
        choice[i].check_rs1 = is_alu[i] | is_load[i] | is_store[i] | is_branch[i];
        choice[i].check_rs2 = is_alu[i] | is_store[i] | is_branch[i];
        choice[i].check_mem = is_load[i] | is_store[i];
        choice[i].mask_rs1  = rule[i][RULE_RS1_MASK +: 4];
        choice[i].mask_rs2  = rule[i][RULE_RS2_MASK +: 4];
        choice[i].mask_mem  = rule[i][RULE_MEM_MASK +: 4];
        choice[i].report    = candidate.op[i].valid & rule[i][RULE_REPORT];
        choice[i].writes_reg = next_writes_reg[i];
        choice[i].writes_mem = is_store[i] & candidate.op[i].hit & candidate.op[i].writes;

        // Result = (primary & keep_primary) | (secondary & keep_secondary) | constant
        case (rule[i][RULE_OP +: 2])
          2'd1: begin
            choice[i].keep_primary   = ~rule[i][RULE_CLEAR +: 4];
            choice[i].keep_secondary = ~rule[i][RULE_CLEAR +: 4];
          end
          2'd2: begin
            choice[i].keep_primary   = ~rule[i][RULE_CLEAR +: 4];
            choice[i].keep_secondary = 4'd0;
          end
          default: begin
            choice[i].keep_primary   = 4'd0;
            choice[i].keep_secondary = 4'd0;
          end
        endcase
        choice[i].constant = (rule[i][RULE_OP +: 2] != 2'd0) ? (rule[i][RULE_SET +: 4] & ~rule[i][RULE_CLEAR +: 4]) : 4'd0;
      end

      // Register operands: own bundle first, then the bundle committing now
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < i; j++) begin
          if (next_writes_reg[j] & (candidate.op[j].rd == candidate.op[i].rs1)) begin
            choice[i].rs1.chain = 4'(1 << j);
          end
          if (next_writes_reg[j] & (candidate.op[j].rd == candidate.op[i].rs2)) begin
            choice[i].rs2.chain = 4'(1 << j);
          end
        end

        if (COMMITS & (choice[i].rs1.chain == 4'd0)) begin
          for (int k = 0; k < 4; k++) begin
            if (prep[k].writes_reg & (head_bundle.op[k].rd == candidate.op[i].rs1)) begin
              choice[i].rs1.late = 4'(1 << k);
            end
          end
        end
        if (COMMITS & (choice[i].rs2.chain == 4'd0)) begin
          for (int k = 0; k < 4; k++) begin
            if (prep[k].writes_reg & (head_bundle.op[k].rd == candidate.op[i].rs2)) begin
              choice[i].rs2.late = 4'(1 << k);
            end
          end
        end

        if ((choice[i].rs1.chain == 4'd0) & (choice[i].rs1.late == 4'd0)) begin
          choice[i].rs1.value = register_tag[candidate.op[i].rs1];
        end
        if ((choice[i].rs2.chain == 4'd0) & (choice[i].rs2.late == 4'd0)) begin
          choice[i].rs2.value = register_tag[candidate.op[i].rs2];
        end
      end

      // Memory operand, per nibble: older store of this bundle, a store of
      // the bundle committing now, another store-queue entry, or the bank.
      // A bank nibble is left out here and taken from the head registers at
      // E8, because the response that brings it can arrive at this edge from
      // a partition at the far end of the spine.
      for (int i = 0; i < 4; i++) begin
        nibble_used[i][0] = candidate.op[i].memory & candidate.op[i].hit;
        nibble_used[i][1] = candidate.op[i].memory & candidate.op[i].hit & candidate.op[i].pair;
        for (int n = 0; n < 2; n++) begin
          own_offset[i][n]  = candidate.op[i].fwd_ptr[n] - candidate.sq_start;
          late_offset[i][n] = candidate.op[i].fwd_ptr[n] - head_bundle.sq_start;
          if (nibble_used[i][n] & candidate.op[i].fwd_valid[n]) begin
            if (!own_offset[i][n][4]) begin
              choice[i].mem.chain[entry_slot[candidate.op[i].fwd_ptr[n][3:0]]] = 1'b1;
            end else if (COMMITS & !late_offset[i][n][4]) begin
              choice[i].mem.late[entry_slot[candidate.op[i].fwd_ptr[n][3:0]]] = 1'b1;
            end else begin
              choice[i].mem.value = choice[i].mem.value | entry_tag[candidate.op[i].fwd_ptr[n][3:0]];
            end
          end
        end
      end

      // Primary and secondary by kind
      for (int i = 0; i < 4; i++) begin
        if (is_load[i]) begin
          choice[i].primary   = choice[i].mem;
          choice[i].secondary = choice[i].rs1;
        end else if (is_store[i]) begin
          choice[i].primary   = choice[i].rs2;
          choice[i].secondary = choice[i].rs1;
        end else begin
          choice[i].primary   = choice[i].rs1;
          choice[i].secondary = choice[i].rs2;
        end
      end

      if (!next_valid[c]) begin
        choice = '0;
      end
    end
  end

  assign prep_next = commit ? g_choice[1].choice : g_choice[0].choice;

  always_ff @(posedge clk) begin
    prep <= prep_next;
  end

  // ---------------------------------------------------------------------------
  // E8: chained evaluation
  // ---------------------------------------------------------------------------
  function automatic logic [3:0] early_tag(input logic [3:0] value, input logic [3:0] late, input logic [3:0][3:0] committed);
    logic [3:0] tag;
    tag = value;
    for (int k = 0; k < 4; k++) begin
      tag = tag | ({4{late[k]}} & committed[k]);
    end
    return tag;
  endfunction

  logic [3:0][3:0] early_rs1;
  logic [3:0][3:0] early_rs2;
  logic [3:0][3:0] early_mem;
  logic [3:0][3:0] early_primary;
  logic [3:0][3:0] early_secondary;
  logic [3:0][3:0] tag_rs1;
  logic [3:0][3:0] tag_rs2;
  logic [3:0][3:0] tag_mem;
  logic [3:0][3:0] tag_primary;
  logic [3:0][3:0] tag_secondary;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      early_rs1[i]       = early_tag(prep[i].rs1.value, prep[i].rs1.late, last_result);
      early_rs2[i]       = early_tag(prep[i].rs2.value, prep[i].rs2.late, last_result);
      early_mem[i]       = early_tag(prep[i].mem.value | head_bank_mem[i], prep[i].mem.late, last_result);
      early_primary[i]   = early_tag(prep[i].primary.value | head_bank_primary[i], prep[i].primary.late, last_result);
      early_secondary[i] = early_tag(prep[i].secondary.value, prep[i].secondary.late, last_result);
    end
  end

  function automatic logic [3:0] chained(input logic [3:0] early, input logic [3:0] chain, input logic [2:0][3:0] older);
    logic [3:0] tag;
    tag = early;
    for (int j = 0; j < 3; j++) begin
      tag = tag | ({4{chain[j]}} & older[j]);
    end
    return tag;
  endfunction

  function automatic logic [3:0] evaluate(input logic [3:0] keep_primary, input logic [3:0] keep_secondary,
                                          input logic [3:0] constant, input logic [3:0] primary,
                                          input logic [3:0] secondary);
    return (primary & keep_primary) | (secondary & keep_secondary) | constant;
  endfunction

  // Four steps in program order, each sees the results above it
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      tag_rs1[i]       = early_rs1[i];
      tag_rs2[i]       = early_rs2[i];
      tag_mem[i]       = early_mem[i];
      tag_primary[i]   = early_primary[i];
      tag_secondary[i] = early_secondary[i];
    end
    result[0] = evaluate(prep[0].keep_primary, prep[0].keep_secondary, prep[0].constant, tag_primary[0], tag_secondary[0]);

    tag_rs1[1]       = chained(early_rs1[1], prep[1].rs1.chain, {8'd0, result[0]});
    tag_rs2[1]       = chained(early_rs2[1], prep[1].rs2.chain, {8'd0, result[0]});
    tag_mem[1]       = chained(early_mem[1], prep[1].mem.chain, {8'd0, result[0]});
    tag_primary[1]   = chained(early_primary[1], prep[1].primary.chain, {8'd0, result[0]});
    tag_secondary[1] = chained(early_secondary[1], prep[1].secondary.chain, {8'd0, result[0]});
    result[1]        = evaluate(prep[1].keep_primary, prep[1].keep_secondary, prep[1].constant, tag_primary[1], tag_secondary[1]);

    tag_rs1[2]       = chained(early_rs1[2], prep[2].rs1.chain, {4'd0, result[1], result[0]});
    tag_rs2[2]       = chained(early_rs2[2], prep[2].rs2.chain, {4'd0, result[1], result[0]});
    tag_mem[2]       = chained(early_mem[2], prep[2].mem.chain, {4'd0, result[1], result[0]});
    tag_primary[2]   = chained(early_primary[2], prep[2].primary.chain, {4'd0, result[1], result[0]});
    tag_secondary[2] = chained(early_secondary[2], prep[2].secondary.chain, {4'd0, result[1], result[0]});
    result[2]        = evaluate(prep[2].keep_primary, prep[2].keep_secondary, prep[2].constant, tag_primary[2], tag_secondary[2]);

    tag_rs1[3]       = chained(early_rs1[3], prep[3].rs1.chain, {result[2], result[1], result[0]});
    tag_rs2[3]       = chained(early_rs2[3], prep[3].rs2.chain, {result[2], result[1], result[0]});
    tag_mem[3]       = chained(early_mem[3], prep[3].mem.chain, {result[2], result[1], result[0]});
    tag_primary[3]   = chained(early_primary[3], prep[3].primary.chain, {result[2], result[1], result[0]});
    tag_secondary[3] = chained(early_secondary[3], prep[3].secondary.chain, {result[2], result[1], result[0]});
    result[3]        = evaluate(prep[3].keep_primary, prep[3].keep_secondary, prep[3].constant, tag_primary[3], tag_secondary[3]);
  end

  // ---------------------------------------------------------------------------
  // Records of the head bundle
  // ---------------------------------------------------------------------------
  instr_record_t [3:0] record;
  logic [3:0]          record_valid;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      record[i].bus        = 1'b0;
      record[i].addr_low   = head_bundle.op[i].addr_low;
      record[i].slot       = 2'(i);
      record[i].result_tag = (prep[i].writes_reg | prep[i].writes_mem) ? result[i] : 4'd0;
      record[i].mem_tag    = tag_mem[i];
      record[i].rs2_tag    = tag_rs2[i];
      record[i].rs1_tag    = tag_rs1[i];
      record[i].report     = prep[i].report;
      record[i].bus_error  = head_bundle.op[i].memory & head_bundle.op[i].hit & head_bundle.op[i].error;
      record[i].mem_fail   = prep[i].check_mem & |(tag_mem[i] & prep[i].mask_mem);
      record[i].rs2_fail   = prep[i].check_rs2 & |(tag_rs2[i] & prep[i].mask_rs2);
      record[i].rs1_fail   = prep[i].check_rs1 & |(tag_rs1[i] & prep[i].mask_rs1);
      record[i].rule_class = head_bundle.op[i].rule_class;
      record[i].kind       = head_bundle.op[i].kind;
      record[i].ident      = head_bundle.op[i].ident;
      record_valid[i]      = head_bundle.op[i].valid
                           & (record[i].rs1_fail | record[i].rs2_fail | record[i].mem_fail
                              | record[i].bus_error | record[i].report);
    end
  end

  // ---------------------------------------------------------------------------
  // Commit and bus records
  // ---------------------------------------------------------------------------
  logic        queue_room_one_next;
  logic        queue_room_four_next;
  logic        evict_valid;
  logic        evict_valid_next;
  logic [35:0] evict_line;
  logic        evict_take;
  logic        bus_pending_next;
  logic        bus_insert;
  logic        commit;
  bus_record_t bus_record;

  // Commit needs room for four records, so it never waits on the late
  // record-valid bits of its own bundle. A pending bus record goes first.
  // Both decisions are registered. They are formed a cycle ahead from the
  // state after the edge, and every unit that acts on the commit keeps its
  // own copy of it.
  //
  // The commit copies have no reset. commit_next is held low while rst_n is
  // low instead, which clears every copy at the first edge of reset and
  // keeps the reset gate of each copy off the response path.
  assign bus_pending_next      = evict_valid_next | drain_error_valid_next;
  assign commit_next           = rst_n & next_done & queue_room_four_next & ~bus_pending_next;
  assign drain_error_take_next = bus_pending_next & queue_room_one_next & ~evict_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_insert <= 1'b0;
    end else begin
      bus_insert <= bus_pending_next & queue_room_one_next;
    end
  end

  always_ff @(posedge clk) begin
    commit <= commit_next;
  end

  assign evict_take = bus_insert & evict_valid;

  always_comb begin
    bus_record       = '0;
    bus_record.bus   = 1'b1;
    bus_record.drain = ~evict_valid;
    bus_record.ident = evict_valid ? 20'd0 : drain_error_ident;
    bus_record.line  = evict_valid ? evict_line : drain_error_line;
  end

  mtu_policy_fifo u_evict_fifo (
    .clk            (clk),
    .rst_n          (rst_n),
    .push           (bus_err_valid),
    .push_data      (bus_err_line),
    .pop            (evict_take),
    .out_valid_next (evict_valid_next),
    .out_valid      (evict_valid),
    .out_data       (evict_line),
    .waiting        (bus_err_waiting)
  );

  // ---------------------------------------------------------------------------
  // Architectural updates at commit
  // ---------------------------------------------------------------------------
  logic [3:0][2:0] store_rank;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      store_rank[i] = 3'd0;
      for (int j = 0; j < i; j++) begin
        store_rank[i] = store_rank[i] + {2'b00, head_bundle.op[j].store};
      end
    end
    for (int i = 0; i < 4; i++) begin
      commit_store[i] = head_bundle.op[i].store;
      commit_ptr[i]   = head_bundle.sq_start + {2'b00, store_rank[i]};
      commit_tag[i]   = result[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_tag <= '0;
    end else if (commit) begin
      for (int i = 0; i < 4; i++) begin
        if (prep[i].writes_reg) begin
          register_tag[head_bundle.op[i].rd] <= result[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      last_result <= result;
    end
  end

  // ---------------------------------------------------------------------------
  // Violation queue
  // ---------------------------------------------------------------------------
  logic [3:0][63:0] write_record;
  logic [3:0]       write_valid;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_record[i] = record[i];
      write_valid[i]  = commit & record_valid[i];
    end
    if (bus_insert) begin
      write_record[0] = bus_record;
      write_valid[0]  = 1'b1;
    end
  end

  mtu_policy_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_valid  (write_valid),
    .write_record (write_record),
    .room_one_next  (queue_room_one_next),
    .room_four_next (queue_room_four_next),
    .out_valid    (viol_valid),
    .out_ready    (viol_ready),
    .out_data     (viol_data)
  );

  assign viol_written = commit ? ({2'b00, record_valid[0]} + {2'b00, record_valid[1]}
                                + {2'b00, record_valid[2]} + {2'b00, record_valid[3]}) : 3'd0;
  assign bus_written  = bus_insert;

endmodule
