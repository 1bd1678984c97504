# =============================================================================
# detail_route.tcl
# Detailed routing of the signal and clock nets
# =============================================================================

source $::env(TOP_ROOT)/flow/mtu_top/setup.tcl
set ::clock_tree_built 1
load_stage 9_grt
file mkdir $out/reports

if {![grt::have_routes]} {
    error "detail_route: 9_grt.odb holds no global routes"
}

# TOP_DRT_ITERATIONS caps the router's passes for a first reading of a new
# floorplan. Each pass took about an hour at this size, and the database is
# written only at the end. The router counts passes from 0 and ends after
# the one named, so 1 gives two passes. Unset, it runs to its own limit.
set iterations {}
if {[info exists ::env(TOP_DRT_ITERATIONS)] && $::env(TOP_DRT_ITERATIONS) ne ""} {
    set iterations [list -droute_end_iter $::env(TOP_DRT_ITERATIONS)]
}

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route {*}$iterations \
    -output_drc $out/reports/10_drc.rpt \
    -drc_report_iter_step 5 \
    -save_guide_updates \
    -verbose 1

write_db $out/10_drt.odb
