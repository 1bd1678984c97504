# =============================================================================
# setup.tcl
# Paths, libraries and parasitics shared by the bank stages
# =============================================================================

set_thread_count 4

set root     [file normalize [file join [file dirname [info script]] .. ..]]
set platform $root/build/platform/asap7
set build    $root/build/mtu_bank
set sdc_func $root/flow/sdc/mtu_bank.func.sdc

# -----------------------------------------------------------------------------
# Settings shared with the floorplan check
# -----------------------------------------------------------------------------

set settings {}
set config [open $root/flow/mtu_bank/physical.mk]
foreach line [split [read $config] "\n"] {
    if {[regexp {^([A-Z_]+)\s*=\s*(\S.*)$} $line -> key value]} {
        dict set settings $key [string trim $value]
    }
}
close $config

proc setting {key} {
    global settings
    if {![dict exists $settings $key]} {
        error "physical.mk sets no $key"
    }
    return [dict get $settings $key]
}

# -----------------------------------------------------------------------------
# Library loading
# -----------------------------------------------------------------------------

proc read_physical {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    read_lef $platform/lef/fakeram7_256x34.lef
}

# corner is SS, TT or FF
proc read_libraries {corner} {
    global platform
    source $platform/liberty_suppressions.tcl
    foreach vt {LVT RVT SLVT} {
        foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
            read_liberty $lib
        }
    }
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
}

proc set_parasitics {} {
    global platform
    source $platform/setRC.tcl
}

# -----------------------------------------------------------------------------
# Stage reports
# -----------------------------------------------------------------------------

proc report_stage {name} {
    global build
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set report [open $build/reports/$name.txt w]
    foreach {key value} [list \
        core_area_um2  [format %.1f $core_area] \
        macro_area_um2 [format %.1f $macro_area] \
        cell_area_um2  [format %.1f $cell_area] \
        cells          $cells \
        slvt_pct       [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]] \
        utilization    [format %.1f $utilization]] {
        puts $report [format "%-16s %s" $key $value]
        puts [format "%-16s %s" $key $value]
    }
    close $report
}
