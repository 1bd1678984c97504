# =============================================================================
# floorplan.tcl
# Bank outline, rows and tracks from the synthesized area
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_physical
read_libraries SS
read_verilog $build/1_synth.v
link_design mtu_bank
read_sdc $sdc_func

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Area at scan size
# -----------------------------------------------------------------------------

# Every flop is swapped for its scan twin before placement, so the core is
# sized with the twin's area to keep utilization at the target after the swap.
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        incr flops
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set data_width [expr {double([[[ord::get_db] findMaster fakeram_256x64] getWidth]) / $dbu}]

# Width is four way columns, two logic channels that each face the pin edges
# of two columns, and a small gap between the backs of ways 1 and 2.
set channel  [setting CHANNEL_WIDTH]
set back_gap [setting BACK_GAP]
set width    [expr {ceil((4 * $data_width + 2 * $channel + $back_gap) / $site_width) * $site_width}]

# The core is sized one point above the target utilization, which leaves
# room for the taps and for the buffers that repair adds at placement.
set utilization [expr {[setting CORE_UTILIZATION] / 100.0}]
set allowance   0.01
set core_area   [expr {($cell_area + $macro_area) / ($utilization - $allowance)}]
set height      [expr {ceil($core_area / $width / $row_height) * $row_height}]

# The die extends past the core by eight rows on the south edge, where the
# bottom rail needs room for its vias to M5 and the macros, flush with the
# core, keep their M4 pins on track (2.16 um is a multiple of both the row
# and the M4 pitch). Four rows on the north edge hold the pins clear of the
# M5 straps that end at the core.
set south_strip [expr {8 * $row_height}]
set pin_strip   [expr {4 * $row_height}]

initialize_floorplan \
    -site      asap7sc7p5t \
    -die_area  [list 0 0 $width [expr {$south_strip + $height + $pin_strip}]] \
    -core_area [list 0 $south_strip $width [expr {$south_strip + $height}]]

source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2 (%d flops at scan size), macros %.1f um2" $cell_area $flops $macro_area]
puts [format "floorplan: core %.3f x %.3f um, target utilization %.0f%%" $width $height [expr {100 * $utilization}]]

file mkdir $build/reports
report_stage 2_floorplan
write_db $build/2_floorplan.odb
