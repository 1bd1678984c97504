// =============================================================================
// mtu_translate_match.sv
// Lowest matching region and block offset of one lane
// =============================================================================

module mtu_translate_match
  import mtu_pkg::*;
(
  input  logic [511:0] cfg_regions,
  input  logic [40:0]  block,
  output logic         hit,
  output logic [1:0]   region,
  output logic [40:0]  diff
);

  logic [3:0]       match;
  logic [3:0][41:0] offset;

  // Every region gets its own subtractor, whose borrow doubles as the base
  // compare. Only the final select waits for the priority of the matches.
  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      offset[r] = {1'b0, block} - {1'b0, cfg_regions[128*r + REGION_BASE +: 41]};
      match[r]  = cfg_regions[128*r + REGION_ENABLE]
                & ~offset[r][41]
                & (block < cfg_regions[128*r + REGION_LIMIT +: 41]);
    end

    hit    = |match;
    region = 2'd0;
    for (int r = REGIONS - 1; r >= 0; r--) begin
      if (match[r]) begin
        region = 2'(r);
      end
    end

    diff = offset[region][40:0];
  end

endmodule
