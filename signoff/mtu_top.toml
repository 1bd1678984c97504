include = "signoff/mtu_top.limits.toml"
design = "design.json"

# The top holds about 185,000 cells and 96 macros with its partitions, so
# every tool's time-out is four times the default.
patience = 4

# Partition timing views: the routed ones, or views_synth for the
# synthesized top. The outline LEF of the placed partition serves both.
[vars]
bank_views = "views"

[files]
synth = "build/mtu_top/1_synth.v"
odb   = "build/mtu_top/final.odb"
gds   = "build/mtu_top/final.gds"

[[mode]]
name = "func"
sdc  = ["flow/sdc/mtu_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/mtu_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "mtu_bank"
lef  = "build/mtu_bank/views_place/mtu_bank.lef"
gds  = "build/mtu_bank/final.gds"
lib  = { slow = "build/mtu_bank/$bank_views/mtu_bank_ss.lib", typical = "build/mtu_bank/$bank_views/mtu_bank_tt.lib", fast = "build/mtu_bank/$bank_views/mtu_bank_ff.lib" }

# Port budgets the locked limits leave open: scan ports in func, every port in shift
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Resets: asserted at their synchronizers, released on their own clocks.
# scan_mode bypasses the synchronizers, so shift gets an entry of its own.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously at its two-flop reset synchronizer and released on that synchronizer's clock"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers during shift, and the tester holds both resets still through a whole load"

# Handshakes between clk and ring_clk, each through an mtu_sync
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_node.cfg_req", "u_ring.u_node.stat_ack", "u_ring.u_config.cfg_ack",
          "u_ring.u_config.live_loaded", "u_ring.u_status.stat_req"]
reason = "request, acknowledge and status flags of the apply and snapshot handshakes, each through a two-flop synchronizer"

# Held buses, captured only after their request has passed a synchronizer
[[crossing]]
scheme   = "qualified"
from     = ["u_ring.u_node.rule_q", "u_ring.u_node.base_q", "u_ring.u_node.limit_q",
            "u_ring.u_node.offset_q", "u_ring.u_node.shift_q", "u_ring.u_node.enable_q"]
gated_by = ["u_ring.u_cfg_req_sync.stage2"]
reason   = "the shadow set is held while an apply or reload is in flight and is copied into the live set only after the synchronized request"

[[crossing]]
scheme   = "qualified"
from     = ["u_ring.u_status.stat_data"]
gated_by = ["u_ring.u_stat_req_sync.stage2"]
reason   = "the status snapshot is held from its request until the acknowledge and is taken by the ring only after the synchronized request"

# Scan inputs in the functional mode. Their setup is not timed there (the
# func SDC gives the proof), so sign-off counts them as asynchronous inputs
# into the partitions' scan_in pins.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_bank*.scan_in"]
modes  = ["func"]
reason = "scan inputs carry no function in the functional mode, where scan_en holds every scan flop on its D input; the shift mode times them against clk at the shift period"

# Inputs that the interface leaves unread
[[allow]]
what   = "unread_input"
names  = ["axi_rlast", "axi_rresp[0]", "axi_bresp[0]"]
reason = "every read is one beat, so rlast is expected high and not checked, and only bit 1 of a response marks an error (Interface specification, section 2.3)"

# Outputs that the interface fixes
[[allow]]
what   = "constant_output"
names  = ["axi_awlen", "axi_arlen", "axi_awsize", "axi_arsize", "axi_awburst", "axi_arburst", "axi_wstrb",
          "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]",
          "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]"]
reason = "single-beat 16-byte INCR transfers with all byte lanes, so length, size, burst, strobes and the low address bits are fixed by the interface"

# Scan chains stitched after global placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own chains are tied through in the RTL and stitched by placement after global placement"

# Static drop, fed at the M9 bump array of the power grid: three points on
# the strap under each 16 um bump, 50 um apart along each strap. The lists
# are written by scripts/power_sources.py from the grid stage's bumps.txt.
[power]
mode = "func"
sources.VDD = [
    ["M9",   21.040,   29.000], ["M9",   21.040,   35.000], ["M9",   21.040,   41.000], ["M9",   21.040,   79.000],
    ["M9",   21.040,   85.000], ["M9",   21.040,   91.000], ["M9",   21.040,  129.000], ["M9",   21.040,  135.000],
    ["M9",   21.040,  141.000], ["M9",   21.040,  179.000], ["M9",   21.040,  185.000], ["M9",   21.040,  191.000],
    ["M9",   21.040,  229.000], ["M9",   21.040,  235.000], ["M9",   21.040,  241.000], ["M9",   21.040,  279.000],
    ["M9",   21.040,  285.000], ["M9",   21.040,  291.000], ["M9",   21.040,  329.000], ["M9",   21.040,  335.000],
    ["M9",   21.040,  341.000], ["M9",   71.040,   29.000], ["M9",   71.040,   35.000], ["M9",   71.040,   41.000],
    ["M9",   71.040,   79.000], ["M9",   71.040,   85.000], ["M9",   71.040,   91.000], ["M9",   71.040,  129.000],
    ["M9",   71.040,  135.000], ["M9",   71.040,  141.000], ["M9",   71.040,  179.000], ["M9",   71.040,  185.000],
    ["M9",   71.040,  191.000], ["M9",   71.040,  229.000], ["M9",   71.040,  235.000], ["M9",   71.040,  241.000],
    ["M9",   71.040,  279.000], ["M9",   71.040,  285.000], ["M9",   71.040,  291.000], ["M9",   71.040,  329.000],
    ["M9",   71.040,  335.000], ["M9",   71.040,  341.000], ["M9",  121.040,   29.000], ["M9",  121.040,   35.000],
    ["M9",  121.040,   41.000], ["M9",  121.040,   79.000], ["M9",  121.040,   85.000], ["M9",  121.040,   91.000],
    ["M9",  121.040,  129.000], ["M9",  121.040,  135.000], ["M9",  121.040,  141.000], ["M9",  121.040,  179.000],
    ["M9",  121.040,  185.000], ["M9",  121.040,  191.000], ["M9",  121.040,  229.000], ["M9",  121.040,  235.000],
    ["M9",  121.040,  241.000], ["M9",  121.040,  279.000], ["M9",  121.040,  285.000], ["M9",  121.040,  291.000],
    ["M9",  121.040,  329.000], ["M9",  121.040,  335.000], ["M9",  121.040,  341.000], ["M9",  171.040,   29.000],
    ["M9",  171.040,   35.000], ["M9",  171.040,   41.000], ["M9",  171.040,   79.000], ["M9",  171.040,   85.000],
    ["M9",  171.040,   91.000], ["M9",  171.040,  129.000], ["M9",  171.040,  135.000], ["M9",  171.040,  141.000],
    ["M9",  171.040,  179.000], ["M9",  171.040,  185.000], ["M9",  171.040,  191.000], ["M9",  171.040,  229.000],
    ["M9",  171.040,  235.000], ["M9",  171.040,  241.000], ["M9",  171.040,  279.000], ["M9",  171.040,  285.000],
    ["M9",  171.040,  291.000], ["M9",  171.040,  329.000], ["M9",  171.040,  335.000], ["M9",  171.040,  341.000],
    ["M9",  221.040,   29.000], ["M9",  221.040,   35.000], ["M9",  221.040,   41.000], ["M9",  221.040,   79.000],
    ["M9",  221.040,   85.000], ["M9",  221.040,   91.000], ["M9",  221.040,  129.000], ["M9",  221.040,  135.000],
    ["M9",  221.040,  141.000], ["M9",  221.040,  179.000], ["M9",  221.040,  185.000], ["M9",  221.040,  191.000],
    ["M9",  221.040,  229.000], ["M9",  221.040,  235.000], ["M9",  221.040,  241.000], ["M9",  221.040,  279.000],
    ["M9",  221.040,  285.000], ["M9",  221.040,  291.000], ["M9",  221.040,  329.000], ["M9",  221.040,  335.000],
    ["M9",  221.040,  341.000], ["M9",  271.040,   29.000], ["M9",  271.040,   35.000], ["M9",  271.040,   41.000],
    ["M9",  271.040,   79.000], ["M9",  271.040,   85.000], ["M9",  271.040,   91.000], ["M9",  271.040,  129.000],
    ["M9",  271.040,  135.000], ["M9",  271.040,  141.000], ["M9",  271.040,  179.000], ["M9",  271.040,  185.000],
    ["M9",  271.040,  191.000], ["M9",  271.040,  229.000], ["M9",  271.040,  235.000], ["M9",  271.040,  241.000],
    ["M9",  271.040,  279.000], ["M9",  271.040,  285.000], ["M9",  271.040,  291.000], ["M9",  271.040,  329.000],
    ["M9",  271.040,  335.000], ["M9",  271.040,  341.000], ["M9",  321.040,   29.000], ["M9",  321.040,   35.000],
    ["M9",  321.040,   41.000], ["M9",  321.040,   79.000], ["M9",  321.040,   85.000], ["M9",  321.040,   91.000],
    ["M9",  321.040,  129.000], ["M9",  321.040,  135.000], ["M9",  321.040,  141.000], ["M9",  321.040,  179.000],
    ["M9",  321.040,  185.000], ["M9",  321.040,  191.000], ["M9",  321.040,  229.000], ["M9",  321.040,  235.000],
    ["M9",  321.040,  241.000], ["M9",  321.040,  279.000], ["M9",  321.040,  285.000], ["M9",  321.040,  291.000],
    ["M9",  321.040,  329.000], ["M9",  321.040,  335.000], ["M9",  321.040,  341.000], ["M9",  371.040,   29.000],
    ["M9",  371.040,   35.000], ["M9",  371.040,   41.000], ["M9",  371.040,   79.000], ["M9",  371.040,   85.000],
    ["M9",  371.040,   91.000], ["M9",  371.040,  129.000], ["M9",  371.040,  135.000], ["M9",  371.040,  141.000],
    ["M9",  371.040,  179.000], ["M9",  371.040,  185.000], ["M9",  371.040,  191.000], ["M9",  371.040,  229.000],
    ["M9",  371.040,  235.000], ["M9",  371.040,  241.000], ["M9",  371.040,  279.000], ["M9",  371.040,  285.000],
    ["M9",  371.040,  291.000], ["M9",  371.040,  329.000], ["M9",  371.040,  335.000], ["M9",  371.040,  341.000],
    ["M9",  421.040,   29.000], ["M9",  421.040,   35.000], ["M9",  421.040,   41.000], ["M9",  421.040,   79.000],
    ["M9",  421.040,   85.000], ["M9",  421.040,   91.000], ["M9",  421.040,  129.000], ["M9",  421.040,  135.000],
    ["M9",  421.040,  141.000], ["M9",  421.040,  179.000], ["M9",  421.040,  185.000], ["M9",  421.040,  191.000],
    ["M9",  421.040,  229.000], ["M9",  421.040,  235.000], ["M9",  421.040,  241.000], ["M9",  421.040,  279.000],
    ["M9",  421.040,  285.000], ["M9",  421.040,  291.000], ["M9",  421.040,  329.000], ["M9",  421.040,  335.000],
    ["M9",  421.040,  341.000], ["M9",  471.040,   29.000], ["M9",  471.040,   35.000], ["M9",  471.040,   41.000],
    ["M9",  471.040,   79.000], ["M9",  471.040,   85.000], ["M9",  471.040,   91.000], ["M9",  471.040,  129.000],
    ["M9",  471.040,  135.000], ["M9",  471.040,  141.000], ["M9",  471.040,  179.000], ["M9",  471.040,  185.000],
    ["M9",  471.040,  191.000], ["M9",  471.040,  229.000], ["M9",  471.040,  235.000], ["M9",  471.040,  241.000],
    ["M9",  471.040,  279.000], ["M9",  471.040,  285.000], ["M9",  471.040,  291.000], ["M9",  471.040,  329.000],
    ["M9",  471.040,  335.000], ["M9",  471.040,  341.000], ["M9",  521.040,   29.000], ["M9",  521.040,   35.000],
    ["M9",  521.040,   41.000], ["M9",  521.040,   79.000], ["M9",  521.040,   85.000], ["M9",  521.040,   91.000],
    ["M9",  521.040,  129.000], ["M9",  521.040,  135.000], ["M9",  521.040,  141.000], ["M9",  521.040,  179.000],
    ["M9",  521.040,  185.000], ["M9",  521.040,  191.000], ["M9",  521.040,  229.000], ["M9",  521.040,  235.000],
    ["M9",  521.040,  241.000], ["M9",  521.040,  279.000], ["M9",  521.040,  285.000], ["M9",  521.040,  291.000],
    ["M9",  521.040,  329.000], ["M9",  521.040,  335.000], ["M9",  521.040,  341.000], ["M9",  571.040,   29.000],
    ["M9",  571.040,   35.000], ["M9",  571.040,   41.000], ["M9",  571.040,   79.000], ["M9",  571.040,   85.000],
    ["M9",  571.040,   91.000], ["M9",  571.040,  129.000], ["M9",  571.040,  135.000], ["M9",  571.040,  141.000],
    ["M9",  571.040,  179.000], ["M9",  571.040,  185.000], ["M9",  571.040,  191.000], ["M9",  571.040,  229.000],
    ["M9",  571.040,  235.000], ["M9",  571.040,  241.000], ["M9",  571.040,  279.000], ["M9",  571.040,  285.000],
    ["M9",  571.040,  291.000], ["M9",  571.040,  329.000], ["M9",  571.040,  335.000], ["M9",  571.040,  341.000],
    ["M9",  621.040,   29.000], ["M9",  621.040,   35.000], ["M9",  621.040,   41.000], ["M9",  621.040,   79.000],
    ["M9",  621.040,   85.000], ["M9",  621.040,   91.000], ["M9",  621.040,  129.000], ["M9",  621.040,  135.000],
    ["M9",  621.040,  141.000], ["M9",  621.040,  179.000], ["M9",  621.040,  185.000], ["M9",  621.040,  191.000],
    ["M9",  621.040,  229.000], ["M9",  621.040,  235.000], ["M9",  621.040,  241.000], ["M9",  621.040,  279.000],
    ["M9",  621.040,  285.000], ["M9",  621.040,  291.000], ["M9",  621.040,  329.000], ["M9",  621.040,  335.000],
    ["M9",  621.040,  341.000], ["M9",  671.040,   29.000], ["M9",  671.040,   35.000], ["M9",  671.040,   41.000],
    ["M9",  671.040,   79.000], ["M9",  671.040,   85.000], ["M9",  671.040,   91.000], ["M9",  671.040,  129.000],
    ["M9",  671.040,  135.000], ["M9",  671.040,  141.000], ["M9",  671.040,  179.000], ["M9",  671.040,  185.000],
    ["M9",  671.040,  191.000], ["M9",  671.040,  229.000], ["M9",  671.040,  235.000], ["M9",  671.040,  241.000],
    ["M9",  671.040,  279.000], ["M9",  671.040,  285.000], ["M9",  671.040,  291.000], ["M9",  671.040,  329.000],
    ["M9",  671.040,  335.000], ["M9",  671.040,  341.000], ["M9",  721.040,   29.000], ["M9",  721.040,   35.000],
    ["M9",  721.040,   41.000], ["M9",  721.040,   79.000], ["M9",  721.040,   85.000], ["M9",  721.040,   91.000],
    ["M9",  721.040,  129.000], ["M9",  721.040,  135.000], ["M9",  721.040,  141.000], ["M9",  721.040,  179.000],
    ["M9",  721.040,  185.000], ["M9",  721.040,  191.000], ["M9",  721.040,  229.000], ["M9",  721.040,  235.000],
    ["M9",  721.040,  241.000], ["M9",  721.040,  279.000], ["M9",  721.040,  285.000], ["M9",  721.040,  291.000],
    ["M9",  721.040,  329.000], ["M9",  721.040,  335.000], ["M9",  721.040,  341.000], ["M9",  771.040,   29.000],
    ["M9",  771.040,   35.000], ["M9",  771.040,   41.000], ["M9",  771.040,   79.000], ["M9",  771.040,   85.000],
    ["M9",  771.040,   91.000], ["M9",  771.040,  129.000], ["M9",  771.040,  135.000], ["M9",  771.040,  141.000],
    ["M9",  771.040,  179.000], ["M9",  771.040,  185.000], ["M9",  771.040,  191.000], ["M9",  771.040,  229.000],
    ["M9",  771.040,  235.000], ["M9",  771.040,  241.000], ["M9",  771.040,  279.000], ["M9",  771.040,  285.000],
    ["M9",  771.040,  291.000], ["M9",  771.040,  329.000], ["M9",  771.040,  335.000], ["M9",  771.040,  341.000]
]

sources.VSS = [
    ["M9",   46.040,   29.000], ["M9",   46.040,   35.000], ["M9",   46.040,   41.000], ["M9",   46.040,   79.000],
    ["M9",   46.040,   85.000], ["M9",   46.040,   91.000], ["M9",   46.040,  129.000], ["M9",   46.040,  135.000],
    ["M9",   46.040,  141.000], ["M9",   46.040,  179.000], ["M9",   46.040,  185.000], ["M9",   46.040,  191.000],
    ["M9",   46.040,  229.000], ["M9",   46.040,  235.000], ["M9",   46.040,  241.000], ["M9",   46.040,  279.000],
    ["M9",   46.040,  285.000], ["M9",   46.040,  291.000], ["M9",   46.040,  329.000], ["M9",   46.040,  335.000],
    ["M9",   46.040,  341.000], ["M9",   96.040,   29.000], ["M9",   96.040,   35.000], ["M9",   96.040,   41.000],
    ["M9",   96.040,   79.000], ["M9",   96.040,   85.000], ["M9",   96.040,   91.000], ["M9",   96.040,  129.000],
    ["M9",   96.040,  135.000], ["M9",   96.040,  141.000], ["M9",   96.040,  179.000], ["M9",   96.040,  185.000],
    ["M9",   96.040,  191.000], ["M9",   96.040,  229.000], ["M9",   96.040,  235.000], ["M9",   96.040,  241.000],
    ["M9",   96.040,  279.000], ["M9",   96.040,  285.000], ["M9",   96.040,  291.000], ["M9",   96.040,  329.000],
    ["M9",   96.040,  335.000], ["M9",   96.040,  341.000], ["M9",  146.040,   29.000], ["M9",  146.040,   35.000],
    ["M9",  146.040,   41.000], ["M9",  146.040,   79.000], ["M9",  146.040,   85.000], ["M9",  146.040,   91.000],
    ["M9",  146.040,  129.000], ["M9",  146.040,  135.000], ["M9",  146.040,  141.000], ["M9",  146.040,  179.000],
    ["M9",  146.040,  185.000], ["M9",  146.040,  191.000], ["M9",  146.040,  229.000], ["M9",  146.040,  235.000],
    ["M9",  146.040,  241.000], ["M9",  146.040,  279.000], ["M9",  146.040,  285.000], ["M9",  146.040,  291.000],
    ["M9",  146.040,  329.000], ["M9",  146.040,  335.000], ["M9",  146.040,  341.000], ["M9",  196.040,   29.000],
    ["M9",  196.040,   35.000], ["M9",  196.040,   41.000], ["M9",  196.040,   79.000], ["M9",  196.040,   85.000],
    ["M9",  196.040,   91.000], ["M9",  196.040,  129.000], ["M9",  196.040,  135.000], ["M9",  196.040,  141.000],
    ["M9",  196.040,  179.000], ["M9",  196.040,  185.000], ["M9",  196.040,  191.000], ["M9",  196.040,  229.000],
    ["M9",  196.040,  235.000], ["M9",  196.040,  241.000], ["M9",  196.040,  279.000], ["M9",  196.040,  285.000],
    ["M9",  196.040,  291.000], ["M9",  196.040,  329.000], ["M9",  196.040,  335.000], ["M9",  196.040,  341.000],
    ["M9",  246.040,   29.000], ["M9",  246.040,   35.000], ["M9",  246.040,   41.000], ["M9",  246.040,   79.000],
    ["M9",  246.040,   85.000], ["M9",  246.040,   91.000], ["M9",  246.040,  129.000], ["M9",  246.040,  135.000],
    ["M9",  246.040,  141.000], ["M9",  246.040,  179.000], ["M9",  246.040,  185.000], ["M9",  246.040,  191.000],
    ["M9",  246.040,  229.000], ["M9",  246.040,  235.000], ["M9",  246.040,  241.000], ["M9",  246.040,  279.000],
    ["M9",  246.040,  285.000], ["M9",  246.040,  291.000], ["M9",  246.040,  329.000], ["M9",  246.040,  335.000],
    ["M9",  246.040,  341.000], ["M9",  296.040,   29.000], ["M9",  296.040,   35.000], ["M9",  296.040,   41.000],
    ["M9",  296.040,   79.000], ["M9",  296.040,   85.000], ["M9",  296.040,   91.000], ["M9",  296.040,  129.000],
    ["M9",  296.040,  135.000], ["M9",  296.040,  141.000], ["M9",  296.040,  179.000], ["M9",  296.040,  185.000],
    ["M9",  296.040,  191.000], ["M9",  296.040,  229.000], ["M9",  296.040,  235.000], ["M9",  296.040,  241.000],
    ["M9",  296.040,  279.000], ["M9",  296.040,  285.000], ["M9",  296.040,  291.000], ["M9",  296.040,  329.000],
    ["M9",  296.040,  335.000], ["M9",  296.040,  341.000], ["M9",  346.040,   29.000], ["M9",  346.040,   35.000],
    ["M9",  346.040,   41.000], ["M9",  346.040,   79.000], ["M9",  346.040,   85.000], ["M9",  346.040,   91.000],
    ["M9",  346.040,  129.000], ["M9",  346.040,  135.000], ["M9",  346.040,  141.000], ["M9",  346.040,  179.000],
    ["M9",  346.040,  185.000], ["M9",  346.040,  191.000], ["M9",  346.040,  229.000], ["M9",  346.040,  235.000],
    ["M9",  346.040,  241.000], ["M9",  346.040,  279.000], ["M9",  346.040,  285.000], ["M9",  346.040,  291.000],
    ["M9",  346.040,  329.000], ["M9",  346.040,  335.000], ["M9",  346.040,  341.000], ["M9",  396.040,   29.000],
    ["M9",  396.040,   35.000], ["M9",  396.040,   41.000], ["M9",  396.040,   79.000], ["M9",  396.040,   85.000],
    ["M9",  396.040,   91.000], ["M9",  396.040,  129.000], ["M9",  396.040,  135.000], ["M9",  396.040,  141.000],
    ["M9",  396.040,  179.000], ["M9",  396.040,  185.000], ["M9",  396.040,  191.000], ["M9",  396.040,  229.000],
    ["M9",  396.040,  235.000], ["M9",  396.040,  241.000], ["M9",  396.040,  279.000], ["M9",  396.040,  285.000],
    ["M9",  396.040,  291.000], ["M9",  396.040,  329.000], ["M9",  396.040,  335.000], ["M9",  396.040,  341.000],
    ["M9",  446.040,   29.000], ["M9",  446.040,   35.000], ["M9",  446.040,   41.000], ["M9",  446.040,   79.000],
    ["M9",  446.040,   85.000], ["M9",  446.040,   91.000], ["M9",  446.040,  129.000], ["M9",  446.040,  135.000],
    ["M9",  446.040,  141.000], ["M9",  446.040,  179.000], ["M9",  446.040,  185.000], ["M9",  446.040,  191.000],
    ["M9",  446.040,  229.000], ["M9",  446.040,  235.000], ["M9",  446.040,  241.000], ["M9",  446.040,  279.000],
    ["M9",  446.040,  285.000], ["M9",  446.040,  291.000], ["M9",  446.040,  329.000], ["M9",  446.040,  335.000],
    ["M9",  446.040,  341.000], ["M9",  496.040,   29.000], ["M9",  496.040,   35.000], ["M9",  496.040,   41.000],
    ["M9",  496.040,   79.000], ["M9",  496.040,   85.000], ["M9",  496.040,   91.000], ["M9",  496.040,  129.000],
    ["M9",  496.040,  135.000], ["M9",  496.040,  141.000], ["M9",  496.040,  179.000], ["M9",  496.040,  185.000],
    ["M9",  496.040,  191.000], ["M9",  496.040,  229.000], ["M9",  496.040,  235.000], ["M9",  496.040,  241.000],
    ["M9",  496.040,  279.000], ["M9",  496.040,  285.000], ["M9",  496.040,  291.000], ["M9",  496.040,  329.000],
    ["M9",  496.040,  335.000], ["M9",  496.040,  341.000], ["M9",  546.040,   29.000], ["M9",  546.040,   35.000],
    ["M9",  546.040,   41.000], ["M9",  546.040,   79.000], ["M9",  546.040,   85.000], ["M9",  546.040,   91.000],
    ["M9",  546.040,  129.000], ["M9",  546.040,  135.000], ["M9",  546.040,  141.000], ["M9",  546.040,  179.000],
    ["M9",  546.040,  185.000], ["M9",  546.040,  191.000], ["M9",  546.040,  229.000], ["M9",  546.040,  235.000],
    ["M9",  546.040,  241.000], ["M9",  546.040,  279.000], ["M9",  546.040,  285.000], ["M9",  546.040,  291.000],
    ["M9",  546.040,  329.000], ["M9",  546.040,  335.000], ["M9",  546.040,  341.000], ["M9",  596.040,   29.000],
    ["M9",  596.040,   35.000], ["M9",  596.040,   41.000], ["M9",  596.040,   79.000], ["M9",  596.040,   85.000],
    ["M9",  596.040,   91.000], ["M9",  596.040,  129.000], ["M9",  596.040,  135.000], ["M9",  596.040,  141.000],
    ["M9",  596.040,  179.000], ["M9",  596.040,  185.000], ["M9",  596.040,  191.000], ["M9",  596.040,  229.000],
    ["M9",  596.040,  235.000], ["M9",  596.040,  241.000], ["M9",  596.040,  279.000], ["M9",  596.040,  285.000],
    ["M9",  596.040,  291.000], ["M9",  596.040,  329.000], ["M9",  596.040,  335.000], ["M9",  596.040,  341.000],
    ["M9",  646.040,   29.000], ["M9",  646.040,   35.000], ["M9",  646.040,   41.000], ["M9",  646.040,   79.000],
    ["M9",  646.040,   85.000], ["M9",  646.040,   91.000], ["M9",  646.040,  129.000], ["M9",  646.040,  135.000],
    ["M9",  646.040,  141.000], ["M9",  646.040,  179.000], ["M9",  646.040,  185.000], ["M9",  646.040,  191.000],
    ["M9",  646.040,  229.000], ["M9",  646.040,  235.000], ["M9",  646.040,  241.000], ["M9",  646.040,  279.000],
    ["M9",  646.040,  285.000], ["M9",  646.040,  291.000], ["M9",  646.040,  329.000], ["M9",  646.040,  335.000],
    ["M9",  646.040,  341.000], ["M9",  696.040,   29.000], ["M9",  696.040,   35.000], ["M9",  696.040,   41.000],
    ["M9",  696.040,   79.000], ["M9",  696.040,   85.000], ["M9",  696.040,   91.000], ["M9",  696.040,  129.000],
    ["M9",  696.040,  135.000], ["M9",  696.040,  141.000], ["M9",  696.040,  179.000], ["M9",  696.040,  185.000],
    ["M9",  696.040,  191.000], ["M9",  696.040,  229.000], ["M9",  696.040,  235.000], ["M9",  696.040,  241.000],
    ["M9",  696.040,  279.000], ["M9",  696.040,  285.000], ["M9",  696.040,  291.000], ["M9",  696.040,  329.000],
    ["M9",  696.040,  335.000], ["M9",  696.040,  341.000], ["M9",  746.040,   29.000], ["M9",  746.040,   35.000],
    ["M9",  746.040,   41.000], ["M9",  746.040,   79.000], ["M9",  746.040,   85.000], ["M9",  746.040,   91.000],
    ["M9",  746.040,  129.000], ["M9",  746.040,  135.000], ["M9",  746.040,  141.000], ["M9",  746.040,  179.000],
    ["M9",  746.040,  185.000], ["M9",  746.040,  191.000], ["M9",  746.040,  229.000], ["M9",  746.040,  235.000],
    ["M9",  746.040,  241.000], ["M9",  746.040,  279.000], ["M9",  746.040,  285.000], ["M9",  746.040,  291.000],
    ["M9",  746.040,  329.000], ["M9",  746.040,  335.000], ["M9",  746.040,  341.000], ["M9",  796.040,   29.000],
    ["M9",  796.040,   35.000], ["M9",  796.040,   41.000], ["M9",  796.040,   79.000], ["M9",  796.040,   85.000],
    ["M9",  796.040,   91.000], ["M9",  796.040,  129.000], ["M9",  796.040,  135.000], ["M9",  796.040,  141.000],
    ["M9",  796.040,  179.000], ["M9",  796.040,  185.000], ["M9",  796.040,  191.000], ["M9",  796.040,  229.000],
    ["M9",  796.040,  235.000], ["M9",  796.040,  241.000], ["M9",  796.040,  279.000], ["M9",  796.040,  285.000],
    ["M9",  796.040,  291.000], ["M9",  796.040,  329.000], ["M9",  796.040,  335.000], ["M9",  796.040,  341.000]
]
