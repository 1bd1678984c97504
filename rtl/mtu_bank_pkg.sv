// =============================================================================
// mtu_bank_pkg.sv
// Cache bank constants, request record and nibble merge
// =============================================================================

package mtu_bank_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int BANK_CREDITS  = 6;
  localparam int SETS          = 256;
  localparam int WAYS          = 4;
  localparam int LINE_ADDR_W   = 33;
  localparam int LINE_W        = 128;
  localparam int TAG_W         = 25;
  localparam int TAG_WORD_W    = 34;
  localparam int TAG_VALID_BIT = 25;
  localparam int TAG_DIRTY_BIT = 26;

  // ---------------------------------------------------------------------------
  // Request record
  // ---------------------------------------------------------------------------
  // line[7:0] is the set and line[32:8] the tag. A drain uses position 0 only.
  typedef struct packed {
    logic                   store;
    logic [LINE_ADDR_W-1:0] line;
    logic [3:0]             used;
    logic [19:0]            nibble;
    logic [3:0]             pair;
    logic [3:0]             tag;
    logic [5:0]             id;
  } request_t;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  function automatic logic [TAG_WORD_W-1:0] tag_word(input logic [TAG_W-1:0] tag,
                                                     input logic             valid,
                                                     input logic             dirty);
    tag_word = {7'd0, dirty, valid, tag};
  endfunction

  function automatic logic [3:0] nibble_of(input logic [LINE_W-1:0] line,
                                           input logic [4:0]        index);
    nibble_of = line[4*index +: 4];
  endfunction

  function automatic logic [LINE_W-1:0] merge_nibbles(input logic [LINE_W-1:0] line,
                                                      input logic [4:0]        index,
                                                      input logic              pair,
                                                      input logic [3:0]        tag);
    logic [4:0] second;
    merge_nibbles = line;
    second = index + 5'd1;
    for (int k = 0; k < 32; k++) begin
      if (k == int'(index) || (pair && k == int'(second))) begin
        merge_nibbles[4*k +: 4] = tag;
      end
    end
  endfunction

endpackage
