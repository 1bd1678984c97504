# =============================================================================
# place.tcl
# Repair, detailed placement and placed timing at SS
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_libraries SS
read_db $build/6_gpl.odb
read_sdc $sdc_func
set_parasitics

# Shift paths get repair too, so scan_en stays free in the flow.
unset_case_analysis [get_ports scan_en]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Setup repair
# -----------------------------------------------------------------------------

repair_timing -setup -setup_margin 0 -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose

# Buffers from repair join the supplies here, after the last cell was added
global_connect

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement

set timing [open $build/reports/7_place_timing.txt w]
puts $timing "wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $timing "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $timing "hold_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $timing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -fields {fanout} -format end > $build/reports/7_place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/7_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/7_place_electrical.txt

report_stage 7_place
write_db $build/7_place.odb
write_def $build/7_place.def
