# =============================================================================
# mtu_top.func.sdc
# Top-level constraints, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk      -period 1250  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 40 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk ring_clk}]

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------

# Functional mode runs with the scan muxes closed and the reset bypass off.
# Shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# -----------------------------------------------------------------------------
# Port drive and load
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram views are typical only, so their arcs get a wider derate. The
# top sees them only when the partitions are read flat, hence the guard.
set fakeram_cells [get_lib_cells -quiet */fakeram*]
if {[llength $fakeram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $fakeram_cells
    set_timing_derate -late  1.10 -cell_delay $fakeram_cells
}

# -----------------------------------------------------------------------------
# clk: trace and violation ports (west edge)
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set trace_in  [get_ports {trace_valid trace_data[*]}]
set trace_out [get_ports trace_ready]
set_input_delay  {*}$outside -max 500 $trace_in
set_input_delay  {*}$outside -min 0   $trace_in
set_output_delay {*}$outside -max 500 $trace_out
set_output_delay {*}$outside -min 0   $trace_out

set violation_in  [get_ports viol_ready]
set violation_out [get_ports {viol_valid viol_data[*]}]
set_input_delay  {*}$outside -max 560 $violation_in
set_input_delay  {*}$outside -min 0   $violation_in
set_output_delay {*}$outside -max 560 $violation_out
set_output_delay {*}$outside -min 0   $violation_out

# -----------------------------------------------------------------------------
# clk: AXI4 manager (east edge)
# -----------------------------------------------------------------------------

set axi_in  [get_ports {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*]
                        axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast}]
set axi_out [get_ports {axi_awvalid axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*]
                        axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready
                        axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*]
                        axi_rready}]
set_input_delay  {*}$outside -max 650 $axi_in
set_input_delay  {*}$outside -min 0   $axi_in
set_output_delay {*}$outside -max 650 $axi_out
set_output_delay {*}$outside -min 0   $axi_out

# -----------------------------------------------------------------------------
# clk: scan ports
# -----------------------------------------------------------------------------

# Chain 43 is the ring_clk chain and is constrained with the ring below.
set scan_clk_in  {}
set scan_clk_out {}
for {set chain 0} {$chain < 43} {incr chain} {
    lappend scan_clk_in  [get_ports "scan_in\[$chain\]"]
    lappend scan_clk_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$outside -max 625 $scan_clk_in
set_input_delay  {*}$outside -min 0   $scan_clk_in
set_output_delay {*}$outside -max 625 $scan_clk_out
set_output_delay {*}$outside -min 0   $scan_clk_out

# Scan ports carry no function in this mode, so their setup is not timed at
# the functional period. Proof: scan_en is held at 0 above. Each scan_in
# port reaches only the SI pin of the first flop of its chain, a scan flop
# whose Q is SE ? SI : D with SE on scan_en, or a partition's scan_in pin,
# which reaches only such SI pins inside the partition. Each scan_out port is
# driven only by the last flop of its chain or a partition's scan_out pin,
# whose value no functional register or output reads. The kit's scan flop
# and the partitions' timing model check SI without the SE condition, so
# these shift paths would otherwise be timed at 1.25 ns from the south-edge
# pins to the far partitions (-766 ps at global route in run 032). The
# shift mode times them at its own period. Hold stays, since a clocked port
# keeps its hold check.
set_false_path -setup -from $scan_clk_in
set_false_path -setup -to   $scan_clk_out

# -----------------------------------------------------------------------------
# ring_clk: register ring (south-west corner)
# -----------------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]

set ring_in  [get_ports {ring_in_valid ring_in_data[*] scan_in[43]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*] scan_out[43]}]
set_input_delay  {*}$ring_outside -max 4000 $ring_in
set_input_delay  {*}$ring_outside -min 0    $ring_in
set_output_delay {*}$ring_outside -max 4000 $ring_out
set_output_delay {*}$ring_outside -min 0    $ring_out

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# Both resets are asserted asynchronously at their synchronizers and leave
# them two edges later, so only the assertion path is timed. The bound of
# one clk period keeps the reset net short. Hold is meaningless without a
# launching clock.
set_max_delay 1250 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# -----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# -----------------------------------------------------------------------------

# Every crossing is a two-flop synchronizer or a bus held stable while its
# request passes one, so setup between the clocks is not a real limit. The
# bound of one clk period keeps each synchronizer input short and limits the
# skew across a held bus to less than the two clk cycles its request needs.
# Hold between unrelated clocks has no meaning.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
