// =============================================================================
// mtu_pkg.sv
// Shared constants, field layouts and pipeline records
// =============================================================================

package mtu_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int BANKS         = 8;
  localparam int BANK_CREDITS  = 6;
  localparam int SLOTS         = 9;
  localparam int SQ_DEPTH      = 16;
  localparam int VQ_DEPTH      = 8;
  localparam int REGISTERS     = 64;
  localparam int REGIONS       = 4;

  // ---------------------------------------------------------------------------
  // Instruction kinds
  // ---------------------------------------------------------------------------
  localparam logic [2:0] KIND_ALU    = 3'd1;
  localparam logic [2:0] KIND_LOAD   = 3'd2;
  localparam logic [2:0] KIND_STORE  = 3'd3;
  localparam logic [2:0] KIND_BRANCH = 3'd4;

  // ---------------------------------------------------------------------------
  // Rule word fields
  // ---------------------------------------------------------------------------
  localparam int RULE_RS1_MASK = 0;
  localparam int RULE_RS2_MASK = 4;
  localparam int RULE_MEM_MASK = 8;
  localparam int RULE_OP       = 12;
  localparam int RULE_SET      = 14;
  localparam int RULE_CLEAR    = 18;
  localparam int RULE_REPORT   = 22;

  // ---------------------------------------------------------------------------
  // Region fields of cfg_regions
  // ---------------------------------------------------------------------------
  localparam int REGION_BASE   = 0;
  localparam int REGION_LIMIT  = 41;
  localparam int REGION_OFFSET = 82;
  localparam int REGION_SHIFT  = 118;
  localparam int REGION_ENABLE = 123;

  // ---------------------------------------------------------------------------
  // Trace slot, 96 bits, valid in bit 0
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [19:0] ident;
    logic [47:0] addr;
    logic [1:0]  size;
    logic [5:0]  rs2;
    logic [5:0]  rs1;
    logic [5:0]  rd;
    logic [3:0]  rule_class;
    logic [2:0]  kind;
    logic        valid;
  } trace_slot_t;

  // ---------------------------------------------------------------------------
  // Request plan of a bundle, worked out at the trace port
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [3:0]      memory;
    logic [3:0]      store;
    logic [3:0][1:0] request;
    logic [3:0][1:0] leader;
    logic [2:0]      requests;
    logic [3:0][1:0] store_rank;
    logic [2:0]      stores;
  } plan_t;

  // ---------------------------------------------------------------------------
  // One issue cycle of a bundle, two lanes
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic            valid;
    logic [3:0]      slot;
    logic [4:0]      seq;
    logic [4:0]      sq_start;
    logic [1:0]      lane_valid;
    logic [1:0][3:0] lane_use;
    logic [1:0][1:0] lane_request;
    logic [3:0][6:0] addr_low;
    logic [3:0]      size_double;
    logic [3:0]      memory;
    logic [3:0]      store;
    logic [3:0]      store_writes;
    logic [3:0][1:0] store_rank;
  } issue_t;

  // ---------------------------------------------------------------------------
  // Translated issue cycle
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic             valid;
    logic [3:0]       slot;
    logic [4:0]       seq;
    logic [4:0]       sq_start;
    logic [1:0]       lane_valid;
    logic [1:0]       lane_hit;
    logic [1:0][35:0] lane_line;
    logic [1:0][3:0]  lane_use;
    logic [1:0][1:0]  lane_request;
    logic [3:0][4:0]  nibble;
    logic [3:0]       pair;
    logic [3:0]       memory;
    logic [3:0]       store;
    logic [3:0]       store_writes;
    logic [3:0][1:0]  store_rank;
  } lanes_t;

  // ---------------------------------------------------------------------------
  // Bank request, as held in the spine queues
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        store;
    logic [32:0] line;
    logic [3:0]  use_mask;
    logic [19:0] nibble;
    logic [3:0]  pair;
    logic [3:0]  tag;
    logic [5:0]  id;
  } bank_request_t;

  // ---------------------------------------------------------------------------
  // Bundle slot contents, one operation
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic            valid;
    logic [2:0]      kind;
    logic [3:0]      rule_class;
    logic            writes;
    logic [5:0]      rd;
    logic [5:0]      rs1;
    logic [5:0]      rs2;
    logic [19:0]     ident;
    logic [12:0]     addr_low;
    logic            memory;
    logic            store;
    logic            hit;
    logic            pair;
    logic [2:0]      bank;
    logic [1:0]      request;
    logic [1:0]      fwd_valid;
    logic [1:0][4:0] fwd_ptr;
    logic [7:0]      tag;
    logic            error;
    logic            done;
  } slot_op_t;

  typedef struct packed {
    slot_op_t [3:0] op;
    logic [4:0]     sq_start;
  } bundle_t;

  // ---------------------------------------------------------------------------
  // Violation records
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        bus;
    logic [12:0] addr_low;
    logic [1:0]  slot;
    logic [3:0]  result_tag;
    logic [3:0]  mem_tag;
    logic [3:0]  rs2_tag;
    logic [3:0]  rs1_tag;
    logic        report;
    logic        bus_error;
    logic        mem_fail;
    logic        rs2_fail;
    logic        rs1_fail;
    logic [3:0]  rule_class;
    logic [2:0]  kind;
    logic [19:0] ident;
  } instr_record_t;

  typedef struct packed {
    logic        bus;
    logic        drain;
    logic [5:0]  zero;
    logic [19:0] ident;
    logic [35:0] line;
  } bus_record_t;

endpackage
