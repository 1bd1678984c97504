// =============================================================================
// mtu_bank_queue.sv
// Bank request FIFO with in-order issue and credits
// =============================================================================

module mtu_bank_queue
  import mtu_bank_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  input  logic        req_store,
  input  logic [32:0] req_line,
  input  logic [3:0]  req_use,
  input  logic [19:0] req_nibble,
  input  logic [3:0]  req_pair,
  input  logic [3:0]  req_tag,
  input  logic [5:0]  req_id,
  output logic        req_credit,

  input  logic        walk_done,
  input  logic        issue,
  input  logic        fail,
  input  logic        complete,
  input  logic        retire,

  output logic        cand_valid,
  output request_t    cand
);

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    next_slot = (slot == 3'(BANK_CREDITS - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  logic     in_valid;
  request_t in_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_request.store  <= req_store;
    in_request.line   <= req_line;
    in_request.used   <= req_use;
    in_request.nibble <= req_nibble;
    in_request.pair   <= req_pair;
    in_request.tag    <= req_tag;
    in_request.id     <= req_id;
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  // An entry stays from arrival until its request completes. Issued entries
  // behind a failed lookup are issued again from the head.
  request_t [BANK_CREDITS-1:0] entry;
  logic     [2:0]              head_ptr;
  logic     [2:0]              issue_ptr;
  logic     [2:0]              tail_ptr;
  logic     [2:0]              occupied;
  logic     [2:0]              pending;
  logic                        done;

  assign done = complete | retire;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry[tail_ptr] <= in_request;
    end
  end

  // Pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ptr  <= 3'd0;
      issue_ptr <= 3'd0;
      tail_ptr  <= 3'd0;
      occupied  <= 3'd0;
      pending   <= 3'd0;
    end else begin
      if (in_valid) begin
        tail_ptr <= next_slot(tail_ptr);
      end

      if (done) begin
        head_ptr <= next_slot(head_ptr);
      end

      occupied <= occupied + 3'(in_valid) - 3'(done);

      if (fail) begin
        issue_ptr <= head_ptr;
        pending   <= occupied + 3'(in_valid);
      end else if (issue || retire) begin
        issue_ptr <= next_slot(issue_ptr);
        pending   <= pending + 3'(in_valid) - 3'd1;
      end else begin
        pending   <= pending + 3'(in_valid);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Issue candidate
  // ---------------------------------------------------------------------------
  assign cand_valid = (pending != 3'd0) || in_valid;
  assign cand       = (pending != 3'd0) ? entry[issue_ptr] : in_request;

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  logic [2:0] owed;
  logic       credit_now;

  assign credit_now = (owed != 3'd0) || done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed       <= 3'd0;
      req_credit <= 1'b0;
    end else begin
      req_credit <= credit_now;
      if (walk_done) begin
        owed <= 3'(BANK_CREDITS);
      end else begin
        owed <= owed + 3'(done) - 3'(credit_now);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && occupied == 3'(BANK_CREDITS)));
      assert (!(fail && retire));
    end
  end

endmodule
