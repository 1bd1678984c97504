# =============================================================================
# mtu_bank.func.sdc
# Bank partition constraints, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clock clk
# -----------------------------------------------------------------------------

create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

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

# Timing models for the top are written without the driver, because the
# top times its own driving cells and would count the driver twice.
if {![info exists ::bank_timing_model]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram views are typical only, so their arcs carry a wider derate
# at the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# -----------------------------------------------------------------------------
# Partition ports on clk
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset and request
set request_in [get_ports {rst_n req_valid req_store req_line[*] req_use[*] req_nibble[*] req_pair[*] req_tag[*] req_id[*]}]
set_input_delay  {*}$outside -max 600 $request_in
set_input_delay  {*}$outside -min 0   $request_in
set_output_delay {*}$outside -max 600 [get_ports req_credit]
set_output_delay {*}$outside -min 0   [get_ports req_credit]

# response
set response_out [get_ports {rsp_valid rsp_id[*] rsp_store_done rsp_tag[*] rsp_error}]
set_output_delay {*}$outside -max 600 $response_out
set_output_delay {*}$outside -min 0   $response_out

# fill
set fill_in  [get_ports {fill_req_ready fill_valid fill_data[*] fill_error}]
set fill_out [get_ports {fill_req_valid fill_req_line[*]}]
set_input_delay  {*}$outside -max 600 $fill_in
set_input_delay  {*}$outside -min 0   $fill_in
set_output_delay {*}$outside -max 600 $fill_out
set_output_delay {*}$outside -min 0   $fill_out

# eviction
set evict_in  [get_ports {evict_grant evict_done evict_error}]
set evict_out [get_ports {evict_valid evict_line[*] evict_data[*]}]
set_input_delay  {*}$outside -max 600 $evict_in
set_input_delay  {*}$outside -min 0   $evict_in
set_output_delay {*}$outside -max 600 $evict_out
set_output_delay {*}$outside -min 0   $evict_out

# events
set event_out [get_ports {evt_hit evt_miss evt_evict}]
set_output_delay {*}$outside -max 600 $event_out
set_output_delay {*}$outside -min 0   $event_out

# scan chains
set_input_delay  {*}$outside -max 600 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
