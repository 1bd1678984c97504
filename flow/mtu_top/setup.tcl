# =============================================================================
# setup.tcl
# Libraries and session settings for every top stage
# =============================================================================

set root     $::env(TOP_ROOT)
set out      $::env(TOP_OUT)
set platform $root/build/platform/asap7

set_thread_count $::env(TOP_THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

source $platform/liberty_suppressions.tcl

# The kit ships two fast SIMPLE RVT libraries. Only the older one is read,
# because sign-off times with it.
proc read_corner_libraries {corner kit} {
    global platform
    set bank_lib [dict get [list SS $::env(TOP_BANK_LIB_SS) TT $::env(TOP_BANK_LIB_TT) FF $::env(TOP_BANK_LIB_FF)] $kit]
    set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach vt {LVT RVT SLVT} {
        foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit}_nldm_${version}.lib*] {
                read_liberty {*}$corner_option $lib
            }
        }
    }
    read_liberty {*}$corner_option $bank_lib
}

# Placement reads the slow corner alone. A stage that sets top_corners
# before this file, for example {slow SS fast FF}, gets those corners.
if {[info exists top_corners]} {
    define_corners {*}[dict keys $top_corners]
    dict for {corner kit} $top_corners {
        read_corner_libraries $corner $kit
    }
} else {
    read_corner_libraries "" SS
}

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
    # One free site on each side of every cell at each legalization. In run
    # 035, cells abutted at up to 49% local density in the west column, and
    # the router's first pass left 900 markers in some 25 x 25 um squares,
    # most of them end-of-line keep-outs on M2 between neighbours' pins.
    set_placement_padding -global -left 1 -right 1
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
    set spine   119.88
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

    # The middle channel of the south row keeps rows for the clock trunk's
    # middle buffer only, in a window of 20 rows halfway up.
    set trunk_x [expr {[lindex $column_x 1] + $bank_width + $channel / 2.0}]
    set trunk_y [expr {round(($south_y + $bank_height) / 2.0 / $row) * $row}]
    set window  [list [expr {[lindex $column_x 1] + $bank_width}] [expr {$trunk_y - 10 * $row}] \
                      [lindex $column_x 2] [expr {$trunk_y + 10 * $row}]]

    return [dict create width $width height $height core_inset 1.08 \
                bank_width $bank_width bank_height $bank_height \
                south_y $south_y north_y $north_y column_x $column_x \
                spine_low [expr {$south_y + $bank_height}] spine_high $north_y \
                east_edge [expr {[lindex $column_x 3] + $bank_width}] \
                trunk_window $window]
}

# -----------------------------------------------------------------------------
# Cells over the partitions
# -----------------------------------------------------------------------------

# Repair and clock buffers sit on the Steiner points of their nets, some
# over a partition or in a channel between two. The top has no routing
# over a partition that the global router uses, and the channels have no
# rows but the trunk window, so such a cell is moved out of its row of
# partitions: straight to the spine or the edge strip when the cells it
# connects to lie on that side, and otherwise to the nearer of the two at
# the nearest channel or column edge, so that the net that crosses the row
# has a channel inside its box. The legalizer searches only 27 um around
# each cell. In run 032, cells moved sideways into the channels left seven
# nets across partitions and 1,720 of the 1,791 overflows; in run 033,
# moves to the nearer edge alone left six nets from the strip to the spine.
proc move_off_partitions {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set bands {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set key [$box yMin]
        if {[dict exists $bands $key]} {
            lassign [dict get $bands $key] x1 y1 x2 y2
            dict set bands $key [list [expr {min($x1, [$box xMin])}] $y1 [expr {max($x2, [$box xMax])}] $y2]
        } else {
            dict set bands $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set plan [top_plan]
    lassign [lmap value [dict get $plan trunk_window] {expr {round($value * $dbu)}}] wx1 wy1 wx2 wy2

    # Vertical corridors: the three channels of a row and the columns on
    # either side of it
    set corridors {}
    set column_x [dict get $plan column_x]
    set bank_width [dict get $plan bank_width]
    for {set column 0} {$column < 3} {incr column} {
        lappend corridors [expr {round(([lindex $column_x $column] + $bank_width + [lindex $column_x [expr {$column + 1}]]) / 2.0 * $dbu)}]
    }

    # cells inside a band, with the band they are in
    set inside {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed]} continue
        lassign [$inst getLocation] x y
        set width  [$master getWidth]
        set height [$master getHeight]
        if {$x >= $wx1 && $x + $width <= $wx2 && $y >= $wy1 && $y + $height <= $wy2} continue
        foreach box [dict values $bands] {
            lassign $box x1 y1 x2 y2
            if {$x + $width <= $x1 || $x >= $x2 || $y + $height <= $y1 || $y >= $y2} continue
            dict set inside $inst $box
            break
        }
    }

    # Cells whose outside neighbours all lie on one side go to that side.
    # Moved cells count as outside in the next pass, so chains are taken
    # in from their ends.
    set moved 0
    set split {}
    for {set pass 0} {$pass < 20 && [dict size $inside] > 0} {incr pass} {
        set changed 0
        set split {}
        dict for {inst box} $inside {
            lassign $box x1 y1 x2 y2
            set below 0
            set above 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || [dict exists $inside $neighbour] || [[$neighbour getMaster] isBlock]} continue
                    set other_y [lindex [$neighbour getLocation] 1]
                    if {$other_y < $y1} {
                        incr below
                    } elseif {$other_y >= $y2} {
                        incr above
                    }
                }
                foreach port [$net getBTerms] {
                    lassign [$port getFirstPinLocation] found port_x port_y
                    if {$found && $port_y < $y1} {
                        incr below
                    } elseif {$found && $port_y >= $y2} {
                        incr above
                    }
                }
            }
            if {$below > 0 && $above == 0} {
                set height [[$inst getMaster] getHeight]
                $inst setLocation [lindex [$inst getLocation] 0] [expr {$y1 - $height}]
            } elseif {$above > 0 && $below == 0} {
                $inst setLocation [lindex [$inst getLocation] 0] $y2
            } else {
                dict set split $inst $box
                continue
            }
            set inside [dict remove $inside $inst]
            incr moved
            set changed 1
        }
        if {!$changed} break
    }

    # The rest go to the nearer edge at the nearest corridor
    set crossing 0
    dict for {inst box} $inside {
        lassign $box x1 y1 x2 y2
        lassign [$inst getLocation] x y
        set height [[$inst getMaster] getHeight]
        set best_x $x
        set best_distance 1e12
        foreach corridor [concat $corridors [list [expr {$x1 - 2 * $dbu}] [expr {$x2 + 2 * $dbu}]]] {
            if {abs($corridor - $x) < $best_distance} {
                set best_distance [expr {abs($corridor - $x)}]
                set best_x $corridor
            }
        }
        set new_y [expr {$y + $height - $y1 < $y2 - $y ? $y1 - $height : $y2}]
        $inst setLocation $best_x $new_y
        incr moved
        incr crossing
    }
    puts "cells moved out of the partition rows: $moved, $crossing of them to a corridor"
}

# -----------------------------------------------------------------------------
# Clock insertion
# -----------------------------------------------------------------------------

# Internal clock latency of the partition at one corner, in ps: the earliest
# sink (min), the latest (max) or midway between them (mid) as its Liberty
# view gives them, each the mean of rise and fall; or the mean over all its
# sinks (mean) and their number (sinks), as the partition's view stage
# writes them beside the Liberty view. The clock pin's group is cut out by
# string search first, because a regexp over the whole view takes minutes
# in Tcl.
proc bank_internal_latency {corner {kind mid}} {
    if {![info exists ::bank_latency($corner)]} {
        set kit [dict get $::top_corners $corner]
        set channel [open $::env(TOP_BANK_LIB_$kit)]
        set text [read $channel]
        close $channel
        set start [string first {pin("clk")} $text]
        if {$start < 0} {
            set start [string first {pin(clk)} $text]
        }
        set clock_pin [string range $text $start [string first "\n    \}" $text $start]]
        set found {}
        foreach side {min max} {
            set values {}
            foreach {match arcs} [regexp -all -inline "${side}_clock_tree_path;(.*?)\\n      \\\}" $clock_pin] {
                foreach {match value} [regexp -all -inline {values\("([-0-9.eE]+)"\)} $arcs] {
                    lappend values $value
                }
            }
            if {$start < 0 || ![llength $values]} {
                error "bank_internal_latency: no ${side}_clock_tree_path on clk in $::env(TOP_BANK_LIB_$kit)"
            }
            dict set found $side [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
        dict set found mid [expr {([dict get $found min] + [dict get $found max]) / 2.0}]
        set file "[file rootname $::env(TOP_BANK_LIB_$kit)].clock"
        if {![file exists $file]} {
            error "bank_internal_latency: no $file"
        }
        set channel [open $file]
        foreach line [split [read $channel] "\n"] {
            if {[regexp {^(mean|sinks) ([-0-9.eE]+)$} $line -> key value]} {
                dict set found $key $value
            }
        }
        close $channel
        foreach key {mean sinks} {
            if {![dict exists $found $key]} {
                error "bank_internal_latency: no $key in $file"
            }
        }
        set ::bank_latency($corner) $found
    }
    return [dict get $::bank_latency($corner) $kind]
}

# Arrivals of clk in ps at each loaded corner: every register clock pin of
# the top, and every partition clock pin plus the mean internal latency of
# the partition's sinks. Both are midway between the early and late arrival,
# as the port budgets take them, and the partitions' earliest and latest
# sinks are counted in the extremes. all_mean is the mean over every sink of
# both levels, as a flat session of the top takes it for the port budgets'
# reference, and shift its distance from the mean of the top's registers, to
# which the top's own session sets that reference. The walk over the
# register pins is slow, so all corners are read in one pass.
proc clock_insertion {} {
    set registers {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        dict for {corner time} $corners {
            dict lappend registers $corner [expr {$time * 1e12}]
        }
    }
    set banks {}
    foreach pin [get_pins u_bank*/clk] {
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        dict for {corner time} [dict get $arrival clk] {
            dict lappend banks $corner [expr {$time * 1e12}]
        }
    }
    set result {}
    dict for {corner times} $registers {
        set pin_times  [dict get $banks $corner]
        set bank_times [lmap time $pin_times {expr {$time + [bank_internal_latency $corner mean]}}]
        set bank_sinks [bank_internal_latency $corner sinks]
        set register_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set all_mean [expr {([tcl::mathop::+ {*}$times] + $bank_sinks * [tcl::mathop::+ {*}$bank_times])
                            / ([llength $times] + $bank_sinks * [llength $bank_times])}]
        set bank_first [expr {[tcl::mathfunc::min {*}$pin_times] + [bank_internal_latency $corner min]}]
        set bank_last  [expr {[tcl::mathfunc::max {*}$pin_times] + [bank_internal_latency $corner max]}]
        dict set result $corner [dict create \
            register_min  [tcl::mathfunc::min {*}$times] \
            register_max  [tcl::mathfunc::max {*}$times] \
            register_mean $register_mean \
            bank_pin_min  [tcl::mathfunc::min {*}$pin_times] \
            bank_pin_max  [tcl::mathfunc::max {*}$pin_times] \
            bank_mean     [expr {[tcl::mathop::+ {*}$bank_times] / [llength $bank_times]}] \
            bank_internal [bank_internal_latency $corner mean] \
            all_mean      $all_mean \
            shift         [expr {$all_mean - $register_mean}] \
            all_min       [tcl::mathfunc::min {*}$times $bank_first] \
            all_max       [tcl::mathfunc::max {*}$times $bank_last]]
    }
    return $result
}

proc report_clock_insertion {file} {
    set channel [open $file w]
    set header [format "%-8s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s" corner reg_min reg_mean reg_max \
                    pin_min pin_max internal all_min all_max skew all_mean shift]
    puts $channel $header
    puts "clock insertion: $header"
    dict for {corner latency} [clock_insertion] {
        set line [format "%-8s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $corner \
                      [dict get $latency register_min] [dict get $latency register_mean] \
                      [dict get $latency register_max] [dict get $latency bank_pin_min] \
                      [dict get $latency bank_pin_max] [dict get $latency bank_internal] \
                      [dict get $latency all_min] [dict get $latency all_max] \
                      [expr {[dict get $latency all_max] - [dict get $latency all_min]}] \
                      [dict get $latency all_mean] [dict get $latency shift]]
        puts $channel $line
        puts "clock insertion: $line"
    }
    close $channel
}

# -----------------------------------------------------------------------------
# Clock groups
# -----------------------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc behind_gate {net} {
    set driver [net_driver $net]
    while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set driver [net_driver [[$driver findITerm A] getNet]]
    }
    return [expr {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]}]
}

# Mean arrival at SS in ps of the registers of each region's tree (the
# spine's as "registers"), the corner branch's registers, those behind the
# clock gates, and the partitions' sinks (pin plus the mean internal
# latency of their sinks, less the given offset).
proc group_arrivals {{bank_offset 0.0}} {
    set plan [top_plan]
    set west_edge [lindex [dict get $plan column_x] 0]
    set east_edge [dict get $plan east_edge]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sums {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set name [get_full_name $pin]
        if {![string match u_ring/* $name]} {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
            set x [expr {$x / double($dbu)}]
            set group [expr {$x < $west_edge ? "west" : ($x > $east_edge ? "east" : "registers")}]
        } elseif {[behind_gate [[sta::sta_to_db_pin $pin] getNet]]} {
            set group gated
        } else {
            set group corner
        }
        dict lappend sums $group [expr {[dict get $corners slow] * 1e12}]
    }
    foreach pin [get_pins u_bank*/clk] {
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        dict lappend sums banks [expr {[dict get $arrival clk slow] * 1e12 + [bank_internal_latency slow mean] - $bank_offset}]
    }
    return [dict map {group times} $sums {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}

# -----------------------------------------------------------------------------
# Slack by corner
# -----------------------------------------------------------------------------

proc report_corner_timing {file} {
    set channel [open $file w]
    foreach corner [dict keys $::top_corners] {
        set scene [sta::find_scene $corner]
        set line [format "%-8s setup WNS %8.1f ps  TNS %12.1f ps  hold WNS %8.1f ps" $corner \
                      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
                      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
                      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
        puts $channel $line
        puts $line
    }
    close $channel
}

# -----------------------------------------------------------------------------
# Cell mix
# -----------------------------------------------------------------------------

# Standard cells without taps and fill, their area in um2 and the SLVT share
proc report_cell_mix {file} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cells 0
    set slvt  0
    set area  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set line [format "cells %d, area %.0f um2, SLVT %d (%.1f%%)" $cells $area $slvt [expr {100.0 * $slvt / $cells}]]
    set channel [open $file w]
    puts $channel $line
    close $channel
    puts $line
}
