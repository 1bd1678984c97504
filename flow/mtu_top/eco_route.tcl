# =============================================================================
# eco_route.tcl
# Detailed routing after the repair and slew stages
# =============================================================================

set top_corners {slow SS typical TT fast FF}
source $::env(TOP_ROOT)/flow/mtu_top/setup.tcl
set ::clock_tree_built 1
set stage $::env(TOP_ROUTE_STAGE)
load_stage ${stage}_pre
file mkdir $out/reports

set block [ord::get_db_block]

# An earlier attempt that stopped at a pin without an access point
# (DRT-1231) wrote the pin's instance to the stage's retry list. The wires of every
# net on such an instance are removed, so that the router reaches its pins
# afresh.
set removed 0
if {[file exists $out/${stage}_retry.txt]} {
    set channel [open $out/${stage}_retry.txt]
    set names [split [string trim [read $channel]] \n]
    close $channel
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco_route: no instance $name"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr removed
            }
        }
    }
    puts "eco_route: [llength $names] instances retried, $removed more wires removed"
}

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------

# The repair stage leaves no wire, so its route is a full one from the
# guides. The slew stage leaves the wires of every net that it did not
# change. Both are capped like the detailed-route stage by TOP_DRT_ITERATIONS.
set iterations {}
if {[info exists ::env(TOP_DRT_ITERATIONS)] && $::env(TOP_DRT_ITERATIONS) ne ""} {
    set iterations [list -droute_end_iter $::env(TOP_DRT_ITERATIONS)]
}

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route {*}$iterations \
    -output_drc $out/reports/${stage}_drc.rpt \
    -drc_report_iter_step 5 \
    -save_guide_updates \
    -verbose 1

write_db $out/$stage.odb

# -----------------------------------------------------------------------------
# Timing on a new extraction
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${stage}_out.spef
foreach corner [dict keys $top_corners] {
    read_spef -corner $corner $out/${stage}_out.spef
}
report_corner_timing $out/reports/${stage}_timing.txt
report_clock_insertion $out/reports/${stage}_clock.txt
file delete $out/${stage}_out.spef
