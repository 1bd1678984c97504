# =============================================================================
# setup.tcl
# Libraries and session settings for every top stage
# =============================================================================

set root     $::env(TOP_ROOT)
set out      $::env(TOP_OUT)
set platform $root/build/platform/asap7

set_thread_count $::env(TOP_THREADS)

# -----------------------------------------------------------------------------
# Libraries, slow corner
# -----------------------------------------------------------------------------

source $platform/liberty_suppressions.tcl

foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
            read_liberty $lib
        }
    }
}
read_liberty $::env(TOP_BANK_LIB_SS)

# -----------------------------------------------------------------------------
# Physical views, when no database is loaded yet
# -----------------------------------------------------------------------------

proc read_physical_views {platform} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $::env(TOP_BANK_LEF)
}

proc load_stage {name} {
    read_db $::env(TOP_OUT)/$name.odb
    read_sdc $::env(TOP_ROOT)/flow/sdc/mtu_top.func.sdc
    set_parasitics
}

# The platform has no resistance on M8 and M9, which carry power only, and
# the grid analysis stops without one.
proc set_parasitics {} {
    source $::env(TOP_ROOT)/build/platform/asap7/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# -----------------------------------------------------------------------------
# Outline and partition grid
# -----------------------------------------------------------------------------

# Derived from the partition abstract, so the floorplan follows the bank.
# Heights are whole rows (0.27 um). Column origins are multiples of 0.432 um,
# a whole number of sites and of M1, M3, M4 and M5 tracks, so the
# partition's own tracks and pins line up with the top's. The outline is
# 2:1, so the width left after four banks, three channels and the east
# column goes to the west column, where most of the top's logic sits.
proc top_plan {} {
    set master [[ord::get_db] findMaster mtu_bank]
    set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
    set bank_width  [expr {[$master getWidth] / double($dbu)}]
    set bank_height [expr {[$master getHeight] / double($dbu)}]

    set row     0.27
    set grid    0.432
    set strip   4.32
    set spine   39.96
    set channel 10.0
    set east    24.0

    set south_y [expr {$strip}]
    set north_y [expr {$south_y + $bank_height + $spine}]
    set height  [expr {ceil(($north_y + $bank_height + $strip) / $row - 1e-6) * $row}]
    set width   [expr {2.0 * $height}]

    set pitch [expr {ceil(($bank_width + $channel) / $grid - 1e-6) * $grid}]
    set west  [expr {floor(($width - $east - 3 * $pitch - $bank_width) / $grid) * $grid}]
    set column_x {}
    for {set column 0} {$column < 4} {incr column} {
        lappend column_x [expr {$west + $column * $pitch}]
    }

    return [dict create width $width height $height core_inset 1.08 \
                bank_width $bank_width bank_height $bank_height \
                south_y $south_y north_y $north_y column_x $column_x \
                spine_low [expr {$south_y + $bank_height}] spine_high $north_y \
                east_edge [expr {[lindex $column_x 3] + $bank_width}]]
}
