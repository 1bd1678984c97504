# =============================================================================
# views.tcl
# Abstract LEF and Liberty models of the placed bank
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

set view $::env(BANK_VIEW)
file mkdir $build/views

if {$view eq "lef"} {
    read_db $build/7_place.odb
    write_abstract_lef -bloat_occupied_layers $build/views/mtu_bank.lef
    exit
}

set corner [dict get {ss SS tt TT ff FF} $view]
read_libraries $corner
read_db $build/7_place.odb

set ::bank_timing_model 1
read_sdc $sdc_func
set_parasitics
estimate_parasitics -placement

write_timing_model -library_name mtu_bank_$view -cell_name mtu_bank $build/views/mtu_bank_$view.lib
