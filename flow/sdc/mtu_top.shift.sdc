# =============================================================================
# mtu_top.shift.sdc
# Top-level constraints, scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 40 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk ring_clk}]

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------

# Shift holds the scan muxes open and the reset bypass on for the whole
# pattern load, so neither control toggles in this mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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
# clk: scan chains 0 to 42 and the functional ports
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The functional ports are quiet during shift but still load and drive
# registers, so they keep the functional share of the shift period.
set functional_in  [get_ports {trace_valid trace_data[*] viol_ready
                               axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*]
                               axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast}]
set functional_out [get_ports {trace_ready viol_valid viol_data[*]
                               axi_awvalid axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*]
                               axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready
                               axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*]
                               axi_rready}]
set_input_delay  {*}$outside -max 4000 $functional_in
set_input_delay  {*}$outside -min 0    $functional_in
set_output_delay {*}$outside -max 4000 $functional_out
set_output_delay {*}$outside -min 0    $functional_out

set scan_clk_in  {}
set scan_clk_out {}
for {set chain 0} {$chain < 43} {incr chain} {
    lappend scan_clk_in  [get_ports "scan_in\[$chain\]"]
    lappend scan_clk_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$outside -max 4000 $scan_clk_in
set_input_delay  {*}$outside -min 0    $scan_clk_in
set_output_delay {*}$outside -max 4000 $scan_clk_out
set_output_delay {*}$outside -min 0    $scan_clk_out

# -----------------------------------------------------------------------------
# ring_clk: register ring and scan chain 43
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

# With scan_mode high the resets bypass their synchronizers and reach the
# synchronous resets of every register, but the tester holds them still
# during a load, so they get a bound of half the shift period and no hold.
set_max_delay 5000 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# -----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# -----------------------------------------------------------------------------

# The chains never mix the clocks, and the functional crossings are
# synchronizers or held buses as in functional mode, so setup across keeps
# the functional bound and hold across has no meaning.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
