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

  logic [3:0]  match;
  logic [40:0] base;

  // Compare first and subtract only the chosen base, which keeps one
  // subtractor per lane. The E1 cycle has room for the serial path.
  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      match[r] = cfg_regions[128*r + REGION_ENABLE]
               & (block >= cfg_regions[128*r + REGION_BASE +: 41])
               & (block < cfg_regions[128*r + REGION_LIMIT +: 41]);
    end

    hit    = |match;
    region = 2'd0;
    for (int r = REGIONS - 1; r >= 0; r--) begin
      if (match[r]) begin
        region = 2'(r);
      end
    end

    base = cfg_regions[128*region + REGION_BASE +: 41];
    diff = block - base;
  end

endmodule
