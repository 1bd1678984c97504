# =============================================================================
# views.tcl
# Abstract LEF and Liberty models of the bank
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

# The routed views serve the top's clock tree and routing. Earlier views
# serve the top's placement (7_place) and its synthesis and early checks
# (4_pdn, with pins and the power grid), which need little more than the ports.
set view     $::env(BANK_VIEW)
set database [expr {[info exists ::env(BANK_VIEW_DB)] ? $::env(BANK_VIEW_DB) : "final"}]
set folder   [dict get {final views 7_place views_place 4_pdn views_synth} $database]
set folder   $build/$folder
file mkdir $folder

if {$view eq "lef"} {
    read_db $build/$database.odb

    # Signal routing is not in the placed database yet, so a small blockage
    # at the die origin on each partition layer marks the layer occupied up
    # to the outline. Routing and fill later reach into the strip south of
    # the core, which the top must keep clear.
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    foreach name {M1 M2 M3 M4 M5 M6} {
        set layer [[ord::get_db_tech] findLayer $name]
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [expr {[$die xMin] + 1000}] [expr {[$die yMin] + 1000}]
    }
    write_abstract_lef -bloat_occupied_layers $folder/mtu_bank.lef.tmp
    file rename -force $folder/mtu_bank.lef.tmp $folder/mtu_bank.lef
    exit
}

# -----------------------------------------------------------------------------
# One corner per session
# -----------------------------------------------------------------------------

load_corners $view
read_db $build/$database.odb

# The model is written without the input driver, because the top times its
# own driving cells and would otherwise count the driver twice.
set ::bank_timing_model 1
if {$database eq "final"} {
    set ::clock_tree_built 1
}
read_sdc $sdc_func
set_parasitics
if {$database eq "final"} {
    read_spef $build/final.spef
} elseif {$database eq "7_place"} {
    estimate_parasitics -placement
}

# The routed view also gives the mean clock latency of the partition's sinks
# from its clock pin, midway between early and late, with every register and
# SRAM clock pin counted, as a flat session of the top counts them. The top's
# tree balances the partitions' sinks with its own registers on this mean:
# the Liberty view gives only the earliest and the latest sink.
if {$database eq "final"} {
    set sinks {}
    dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk] {
        lappend sinks [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
    if {![llength $sinks]} {
        error "views: no clock sink of clk found"
    }
    set channel [open $folder/mtu_bank_$view.clock w]
    puts $channel "# Written by flow/mtu_bank/views.tcl: clock latency of clk from the partition's pin, in ps"
    puts $channel [format "sinks %d" [llength $sinks]]
    puts $channel [format "mean %.2f" [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]]
    puts $channel [format "min %.2f" [tcl::mathfunc::min {*}$sinks]]
    puts $channel [format "max %.2f" [tcl::mathfunc::max {*}$sinks]]
    close $channel
}

write_timing_model -library_name mtu_bank_$view -cell_name mtu_bank $folder/mtu_bank_$view.lib.tmp
file rename -force $folder/mtu_bank_$view.lib.tmp $folder/mtu_bank_$view.lib
