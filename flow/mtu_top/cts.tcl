# =============================================================================
# cts.tcl
# Clock trunk, partition tree, register tree and repair
# =============================================================================

set top_corners {slow SS fast FF}
source $::env(TOP_ROOT)/flow/mtu_top/setup.tcl
load_stage 7_place

set block [ord::get_db_block]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Clock wires are estimated on M6. Global routing weighs wire resistance
# and puts the long clock wires on M6 and M7: with the M5 estimate, the
# groups fed by long wires (west, east, corner, gated) arrived 81 to 92 ps
# before the estimate on the global routes of run 033, and those fed
# mostly through delay stages 37 ps before.
set_wire_rc -clock -layer M6
estimate_parasitics -placement

set plan [top_plan]
dict with plan {}
set channel_x [expr {([lindex $column_x 1] + $bank_width + [lindex $column_x 2]) / 2.0}]
set spine_mid [expr {($spine_low + $spine_high) / 2.0}]
# The tree builder skips a net whose driver is one of its own buffers, so
# the hand-placed buffers use a cell that is not on its list.
set clock_cell BUFx16f_ASAP7_75t_SL

# insert_buffer appends a number to the names it is given, so the new
# buffer's output net is looked up by the buffer's name. A buffer whose
# loads all sit in one unit goes into that unit's hierarchy.
proc clock_buffer {cell net location name {loads {}}} {
    set arguments [list -buffer_cell $cell -net $net -location $location -buffer_name $name -net_name ${name}_net]
    if {[llength $loads]} {
        lappend arguments -load_pins $loads
    }
    insert_buffer {*}$arguments
    set buffer [get_cells -quiet ${name}*]
    if {![llength $buffer]} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match "*/${name}*" [$inst getName]]} {
                lappend buffer [get_cells [$inst getName]]
            }
        }
    }
    if {[llength $buffer] != 1} {
        error "clock_buffer: [llength $buffer] cells match $name"
    }
    return [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
}

# -----------------------------------------------------------------------------
# Trunk up the middle channel
# -----------------------------------------------------------------------------

# Three buffers about 55 um apart carry clk from the south edge to the
# centre of the spine, where the partition tree and the register tree
# start side by side.
set trunk_net clk
set trunk_stage 0
foreach y [list 2.0 [expr {$spine_low / 2.0}] [expr {$spine_low - 4.0}]] {
    set trunk_net [clock_buffer $clock_cell $trunk_net [list $channel_x $y] clk_trunk_$trunk_stage]
    if {$trunk_stage == 0} {
        set trunk_base_net $trunk_net
    }
    incr trunk_stage
}

# -----------------------------------------------------------------------------
# Partition tree
# -----------------------------------------------------------------------------

# Banks b and b+4 share a column and face each other across the spine. A
# column buffer on the spine's centre line feeds one leaf buffer at each
# partition's clock pin, the columns hang in pairs from two branch buffers,
# and those from the root. Every partition pin sees the same five stages
# and nearly the same wire.
set dbu [$block getDbUnitsPerMicron]
proc pin_location {name} {
    lassign [[[ord::get_db_block] findITerm $name] getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
proc column_pin_x {column} {
    return [lindex [pin_location u_bank$column/clk] 0]
}
proc column_clock_pins {columns} {
    set pins {}
    foreach column $columns {
        lappend pins u_bank$column/clk u_bank[expr {$column + 4}]/clk
    }
    return [get_pins $pins]
}

set bank_root_x [expr {([column_pin_x 1] + [column_pin_x 2]) / 2.0}]
set bank_net [clock_buffer $clock_cell $trunk_net [list $bank_root_x $spine_mid] clk_bank_root \
                  [column_clock_pins {0 1 2 3}]]

# The 150 um from the root to each branch gets a buffer at its middle. Left
# to wire repair, one side got it at the root and the other halfway, and
# the east partitions' pins were clocked 25 ps after the west ones.
foreach {side columns} {west {0 1} east {2 3}} {
    set branch_x [expr {([column_pin_x [lindex $columns 0]] + [column_pin_x [lindex $columns 1]]) / 2.0}]
    set half_net [clock_buffer $clock_cell $bank_net [list [expr {($bank_root_x + $branch_x) / 2.0}] $spine_mid] \
                      clk_bank_half_$side [column_clock_pins $columns]]
    set branch_net [clock_buffer $clock_cell $half_net [list $branch_x $spine_mid] clk_bank_$side \
                        [column_clock_pins $columns]]
    foreach column $columns {
        set column_net [clock_buffer $clock_cell $branch_net [list [column_pin_x $column] $spine_mid] \
                            clk_bank_column$column [column_clock_pins $column]]
        foreach bank [list $column [expr {$column + 4}]] {
            lassign [pin_location u_bank$bank/clk] x y
            set y [expr {$y < $spine_mid ? $y + 2.0 : $y - 2.0}]
            clock_buffer $clock_cell $column_net [list $x $y] clk_bank_leaf$bank [get_pins u_bank$bank/clk]
        }
    }
}

# -----------------------------------------------------------------------------
# Register trees
# -----------------------------------------------------------------------------

# The ring unit's clk registers and its two clock gates sit in the ring
# region at the south-west corner. The tree builder reached them over
# stubs of three buffers from the spine tree, 150 to 240 ps after the
# other registers at SS, so they get a branch of their own along the south
# edge from the first trunk buffer.
set register_pins {}
set corner_pins {}
set gate_pins {}
foreach pin [get_pins -of_objects [get_nets $trunk_net] -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[string match clk_bank_root* $name]} continue
    if {![string match u_ring/* $name]} {
        lappend register_pins $pin
    } elseif {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend gate_pins $pin
    } else {
        lappend corner_pins $pin
    }
}
proc mean_location {pins} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        set sum_x [expr {$sum_x + $x / double($dbu)}]
        set sum_y [expr {$sum_y + $y / double($dbu)}]
    }
    return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}
# The top's registers get one tree per region, each from a root at its
# centroid. One tree over the whole outline left the spine's registers
# 120 ps after the west column's and the AXI manager's 80 ps before them.
set west_edge [lindex $column_x 0]
set east_edge [expr {[lindex $column_x 3] + $bank_width}]
set region_pins [dict create west {} spine {} east {}]
foreach pin $register_pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set x [expr {$x / double($dbu)}]
    dict lappend region_pins [expr {$x < $west_edge ? "west" : ($x > $east_edge ? "east" : "spine")}] $pin
}
set register_net [clock_buffer $clock_cell $trunk_net [list $channel_x $spine_mid] clk_register_root \
                      [dict get $region_pins spine]]
set region_root [dict create spine [list $channel_x $spine_mid]]
set region_net [dict create spine $register_net]
foreach region {west east} {
    set pins [dict get $region_pins $region]
    lassign [mean_location $pins] root_x root_y
    dict set region_net $region [clock_buffer $clock_cell $trunk_net [list $root_x $root_y] clk_${region}_root $pins]
    dict set region_root $region [list $root_x $root_y]
    puts [format "%s registers: %d, root at (%.1f, %.1f) um" $region [llength $pins] $root_x $root_y]
}
puts "spine registers: [llength [dict get $region_pins spine]]"

lassign [mean_location $corner_pins] corner_x corner_y
set gate_location [mean_location $gate_pins]

set trunk_base [$block findNet $trunk_base_net]
foreach pin [concat $corner_pins $gate_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $trunk_base
}
set feed_net $trunk_base_net
set feed_stage 0
for {set x [expr {$channel_x - 75.0}]} {$x > $corner_x + 40.0} {set x [expr {$x - 75.0}]} {
    set feed_net [clock_buffer $clock_cell $feed_net [list $x 2.0] clk_corner_feed$feed_stage \
                      [concat $corner_pins $gate_pins]]
    incr feed_stage
}
set corner_net [clock_buffer $clock_cell $feed_net [list $corner_x $corner_y] clk_corner_root $corner_pins]
set gate_net $feed_net
puts [format "corner branch: %d registers and %d clock gates at (%.1f, %.1f) um, %d feed buffers" \
          [llength $corner_pins] [llength $gate_pins] $corner_x $corner_y $feed_stage]

set clock_nets [list {*}[dict values $region_net] $corner_net ring_clk]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
puts "register trees: $clock_nets"

clock_tree_synthesis \
    -clk_nets $clock_nets \
    -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -repair_clock_nets

# -----------------------------------------------------------------------------
# Constraints with the built tree
# -----------------------------------------------------------------------------

# Port budgets follow the mean register arrival from here on, against the
# earlier of the top's and a flat session's mean (port_reference.tcl).
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(TOP_ROOT)/flow/mtu_top/port_reference.tcl
read_port_budgets

# -----------------------------------------------------------------------------
# Edge-strip registers
# -----------------------------------------------------------------------------

# A few dozen registers in the edge strips and the north-west corner hang
# on stubs of two or three wire buffers and arrive 150 to 230 ps after the
# mean at SS. Each such leaf buffer is moved onto the input net of the leaf
# buffer of the nearest register that arrives near the mean, and the stub
# left without loads is removed.
set late_limit 60.0
set arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if {![string match u_ring/* [get_full_name $pin]]} {
        dict set arrivals [sta::sta_to_db_pin $pin] [expr {[dict get $corners slow] * 1e12}]
    }
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

set late_leaves {}
set normal {}
dict for {iterm time} $arrivals {
    if {$time > $mean + $late_limit} {
        dict set late_leaves [net_driver [$iterm getNet]] 1
    } elseif {abs($time - $mean) < 20.0} {
        lappend normal [concat [[$iterm getInst] getLocation] [list [$iterm getNet]]]
    }
}

set removed 0
foreach leaf [dict keys $late_leaves] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set best 1e12
    foreach candidate $normal {
        lassign $candidate x y net
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $net
        }
    }
    # A leaf moved farther than this arrived about 100 ps late instead.
    if {$best > 60.0 * $dbu} continue
    set input [$leaf findITerm A]
    set old_net [$input getNet]
    set new_net [[[net_driver $nearest] findITerm A] getNet]
    $input disconnect
    $input connect $new_net
    puts [format "edge register leaf %s onto %s, %.1f um away" [$leaf getName] [$new_net getName] [expr {$best / double($dbu)}]]

    while {[llength [$old_net getITerms]] == 1} {
        set driver [net_driver $old_net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set upper_net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        incr removed
        set old_net $upper_net
    }
}
puts "edge registers: [dict size $late_leaves] leaf buffers moved, $removed stub buffers removed"
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------

# The tree builder sees a partition's internal latency only as a wire
# length and the gated registers' subtrees not at all, so the groups are
# balanced here: delay stages go above each group that arrives early
# against the latest group but the gated one, whose gate delay no stage
# can remove. The reference is fixed in the first round, so an overshoot
# does not raise it. A BUFx4 stage above a tree root adds about 37 ps at SS.
set stage_delay 37.0

# Offset of the partition branch against the estimate, in ps. Run 032's
# routes gave 26 with the M5 estimate, and run 033, with 26 allowed for,
# ended with the partitions 58 ps after the west column on global routes,
# so with the M6 estimate none is allowed for.
set bank_route_gain 0.0
set delay_stages 0
for {set round 0} {$round < 6} {incr round} {
    set means [group_arrivals $bank_route_gain]
    puts "balance, round $round: [dict map {group mean} $means {format %.1f $mean}]"
    if {$round == 0} {
        set reference [tcl::mathfunc::max {*}[dict values [dict remove $means gated]]]
    }
    set changed 0
    dict for {group mean} $means {
        set offset [expr {$reference - $mean}]
        if {$offset < 12.0} continue
        set net [dict get [list banks $bank_net corner $corner_net gated $gate_net \
                               registers [dict get $region_net spine] west [dict get $region_net west] \
                               east [dict get $region_net east]] $group]
        set location [dict get [list banks [list $bank_root_x $spine_mid] corner [list $corner_x $corner_y] \
                                    gated $gate_location registers [dict get $region_root spine] \
                                    west [dict get $region_root west] east [dict get $region_root east]] $group]
        set count [expr {max(1, min(8, round(abs($offset) / $stage_delay)))}]
        for {set stage 0} {$stage < $count} {incr stage} {
            set loads {}
            if {$group eq "gated" && $net eq $gate_net} {
                # The tree step buffers long clock wires, the corner feed
                # among them (run 036), so the gates' net is looked up anew.
                set gate_nets [lsort -unique [lmap pin $gate_pins {get_full_name [get_nets -of_objects $pin]}]]
                if {[llength $gate_nets] != 1} {
                    error "balance: the clock gates hang on [llength $gate_nets] nets"
                }
                set net [lindex $gate_nets 0]
                if {[llength [get_pins -of_objects [get_nets $net] -filter "direction == input"]] > [llength $gate_pins]} {
                    set loads $gate_pins
                }
            }
            set net [clock_buffer BUFx4_ASAP7_75t_SL $net $location clk_delay_${delay_stages}_ $loads]
            incr delay_stages
            if {$group eq "gated" && $offset > 0} {
                set gate_net $net
            }
        }
        set changed 1
    }
    if {!$changed} break
    estimate_parasitics -placement
}

report_clock_insertion $out/8_cts_clock.txt

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# scan_en is left free, so that the shift paths into SI get hold repair too
unset_case_analysis [get_ports scan_en]
# Setup repair is capped as at placement. Its last-gasp pass had not ended
# after 25 minutes with both corners and the propagated tree, for 2 ps.
repair_timing -setup -repair_tns 0 -max_iterations 100 -skip_last_gasp
repair_timing -hold -hold_margin 10

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------

move_off_partitions
detailed_placement
check_placement -verbose
global_connect

write_db $out/8_cts.odb
