# =============================================================================
# eco.tcl
# Slew, hold and setup repair on the routed database
# =============================================================================

# The tree stage repairs hold on placement estimates only, and the routes
# move the clock and data arrivals apart: run 035 left -23.9 ps of hold at
# FF and -12.4 ps at TT on the flow's extraction of its routes, and run 032
# left 2,037 pins over the slew limit at SS. This stage reads the extracted
# routes, repairs on them at every corner, legalizes the new and resized
# cells, routes the changed nets again globally and removes every wire.
# The detailed router runs in a stage of its own (eco_route.tcl).

set top_corners {slow SS typical TT fast FF}
source $::env(TOP_ROOT)/flow/mtu_top/setup.tcl
# The SDC's port budgets are read once the parasitics are (port_reference.tcl)
source $::env(TOP_ROOT)/flow/mtu_top/port_reference.tcl
set ::clock_tree_built 1
load_stage 10_trim
file mkdir $out/reports

set block [ord::get_db_block]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Same layers and capacities as the global-route stage
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# -----------------------------------------------------------------------------
# Parasitics of the routes
# -----------------------------------------------------------------------------

# Extracted by extract.tcl in a session of its own
foreach corner [dict keys $top_corners] {
    read_spef -corner $corner $out/10_trim.spef
}
report_corner_timing $out/reports/10_eco_before.txt
report_clock_insertion $out/reports/10_eco_before_clock.txt

# -----------------------------------------------------------------------------
# State before the repair
# -----------------------------------------------------------------------------

# Each instance's place, orientation and cell, and each net's pins, so that
# the nets to route again can be found after the repair and legalization.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
# A change of threshold flavour alone keeps the outline and pins, so the
# flavour is left out of the cell's name here.
proc inst_state {inst} {
    return [list {*}[$inst getLocation] [$inst getOrient] [cell_footprint $inst]]
}
proc cell_footprint {inst} {
    return [regsub {_(SL|L|R)$} [[$inst getMaster] getName] {}]
}

array set before_inst {}
foreach inst [$block getInsts] {
    set before_inst([$inst getName]) [inst_state $inst]
}
array set before_net {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set before_net([$net getName]) [net_pins $net]
}

# -----------------------------------------------------------------------------
# Partition balance on the routes
# -----------------------------------------------------------------------------

# The top's own session sets the port budgets' reference from the mean of
# the top's registers, and a flat session of both levels from the mean of
# every sink, the partitions' 23,616 included. The tree and global-route
# stages balance the groups on estimated and globally routed wires, and
# the detailed routes move them apart: on the final routes of run 048 the
# partitions' sinks came 34 ps before the top's registers at SS, TT and FF
# alike, which set the flat reference 22 ps earlier than the top's own,
# and the port paths lost that much of their budget (run 047: -8.7 ps
# setup at SS, -15.9 ps hold at FF). Threshold-flavour swaps of the
# partition tree's cells add three times as much delay at SS as at FF (109
# and 38 ps for all 36 on run 048's database), a BUFx4 stage 1.8 times, so
# delay stages go in here, before the full route of this stage: in front of the
# partition tree's root when the partitions' sinks arrive early, in front
# of each of the top's group roots when they arrive late. One stage is put
# in first and its delay read at each corner. A stage's delay scales with
# the corner and the offset did not (run 048), so no count meets every
# corner: the count, at most four, is the one whose worst offset at any
# corner is least, an early partition counting twice, since port hold and
# output setup lose by it and have the smaller margins, while a late one
# takes from input setup and output hold; and no count may take the skew
# over 95 ps (100 ps is the limit) at any corner. The trial stage comes
# out again if no stage is best. Each stage drives only the root's input,
# so the routed nets below the root keep their extracted parasitics; the
# feed to the first stage loses its own and is estimated until the route
# below (run 048's database: the stage read 26.7 ps at SS, the partition
# pins moved 6.6 ps on that estimate).

# Arrival of a rising clk at a pin at each corner in ps, midway between
# early and late
proc pin_arrivals {pin} {
    sta::worst_slack_cmd max
    set arrivals {}
    dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise] clk] {
        dict set arrivals $corner [expr {$time * 1e12}]
    }
    return $arrivals
}

# Worst offset over the corners after count stages, an early partition
# counting twice; infinite if the skew would pass 95 ps at a corner. Each
# stage moves the partitions' sinks (early) or the top's registers (late).
proc balance_cost {insertions delays count early} {
    set cost 0.0
    dict for {corner insertion} $insertions {
        set move [expr {$count * [dict get $delays $corner]}]
        set offset [expr {[dict get $insertion register_mean] - [dict get $insertion bank_mean]}]
        set offset [expr {$early ? $offset - $move : $offset + $move}]
        set cost [expr {max($cost, $offset > 0 ? 2.0 * $offset : -$offset)}]
        set bank_first [expr {[dict get $insertion bank_pin_min] + [bank_internal_latency $corner min]}]
        set bank_last  [expr {[dict get $insertion bank_pin_max] + [bank_internal_latency $corner max]}]
        set register_first [dict get $insertion register_min]
        set register_last  [dict get $insertion register_max]
        if {$early} {
            set bank_first [expr {$bank_first + $move}]
            set bank_last  [expr {$bank_last + $move}]
        } else {
            set register_first [expr {$register_first + $move}]
            set register_last  [expr {$register_last + $move}]
        }
        set skew [expr {max($bank_last, $register_last) - min($bank_first, $register_first)}]
        if {$count > 0 && $skew > 95.0} {
            return Inf
        }
    }
    return $cost
}

# A BUFx4 stage in front of the root's input, at the root; its name
proc delay_stage {root index} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [lmap value [[sta::sta_to_db_inst [get_cells $root]] getLocation] {expr {$value / double($dbu)}}]
    set input [get_pins $root/A]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets -of_objects $input] -load_pins $input \
        -location $location -buffer_name clk_eco_delay_${index}_ -net_name clk_eco_delay_${index}_net
    set stage [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $root/A]] -filter "direction == output"]]
    if {[llength $stage] != 1 || ![string match clk_eco_delay_${index}_* [get_full_name $stage]]} {
        error "eco balance: no delay stage clk_eco_delay_${index}_ in front of $root"
    }
    return [get_full_name $stage]
}

# insert_buffer legalizes each new buffer in the router's incremental mode,
# which stops with a floating-point exception unless the legalizer has run
# once in the session; the routed placement is legal, so nothing moves.
detailed_placement
global_route -start_incremental

set balance_aim 3.0
set insertions [clock_insertion]
set offsets [dict map {corner insertion} $insertions {
    expr {[dict get $insertion register_mean] - [dict get $insertion bank_mean]}
}]
puts "eco balance: partition sinks before the top's registers by\
      [dict map {corner offset} $offsets {format %.1f $offset}] ps"
set early [expr {[tcl::mathfunc::max {*}[dict values $offsets]] > $balance_aim}]
set late  [expr {[tcl::mathfunc::min {*}[dict values $offsets]] < -$balance_aim}]
set eco_stages 0
if {$early || $late} {
    set names [expr {$early ? {clk_bank_root} : {clk_register_root clk_west_root clk_east_root clk_corner_root}}]
    set roots {}
    foreach name $names {
        set root [get_cells ${name}*]
        if {[llength $root] != 1} {
            error "eco balance: [llength $root] cells match $name"
        }
        lappend roots [get_full_name $root]
    }
    set first_root [lindex $roots 0]
    set trial [delay_stage $first_root $eco_stages]
    incr eco_stages
    set after  [pin_arrivals $first_root/A]
    set before [pin_arrivals $trial/A]
    set delays [dict map {corner time} $after {expr {$time - [dict get $before $corner]}}]
    set count 0
    for {set candidate 1} {$candidate <= 4} {incr candidate} {
        if {[balance_cost $insertions $delays $candidate $early] < [balance_cost $insertions $delays $count $early]} {
            set count $candidate
        }
    }
    puts "eco balance: one stage adds [dict map {corner delay} $delays {format %.1f $delay}] ps;\
          $count stages in front of $roots"
    if {$count == 0} {
        # The trial stage comes out, and the root's input goes back to the feed.
        set stage  [$block findInst $trial]
        set feed   [[$stage findITerm A] getNet]
        set output [[$stage findITerm Y] getNet]
        set input  [[$block findInst $first_root] findITerm A]
        $input disconnect
        $input connect $feed
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $output
        set eco_stages 0
    } else {
        foreach root $roots {
            for {set stage [expr {$root eq $first_root ? 1 : 0}]} {$stage < $count} {incr stage} {
                delay_stage $root $eco_stages
                incr eco_stages
            }
        }
    }
}
puts "eco balance: $eco_stages delay stages"
report_clock_insertion $out/reports/10_eco_balance_clock.txt

# Port budgets against both references (port_reference.tcl), as the
# balance left the clock
read_port_budgets

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The router's incremental mode runs from the balance above.

# Slew and capacitance on the extracted wires first
repair_design

# repair_design passes over nets whose value is constant, and two kinds
# held 1,247 of the 1,389 pins over the slew limit at SS in run 038: the
# buffers that synthesis put behind tie cells for the constant fields of
# wide buses, which run along the whole spine, and the scan-enable tree,
# constant under the mode's case analysis. The buffers behind tie cells are
# removed, so that each load gets a tie cell of its own next to it.
set tie_buffers {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} continue
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            lappend tie_buffers [$inst getName]
            break
        }
    }
}
# A buffer that drives a port keeps it, since the port needs a driver of
# its own at the edge.
set removed 0
foreach name $tie_buffers {
    set buffer [$block findInst $name]
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getBTerms]] > 0} continue
    incr removed
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}
puts "eco: $removed of [llength $tie_buffers] buffers behind tie cells removed"
foreach port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    repair_tie_fanout -separation 1 [lindex [get_lib_pins */$port] 0]
}

# Scan-enable and scan-mode trees: the nets behind the two ports through
# buffers and inverters
proc buffer_tree {port} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && $output ni $nets} {
                lappend nets $output
            }
        }
    }
    return $nets
}
set scan_nets [concat [buffer_tree scan_en] [buffer_tree scan_mode]]

# The scan trees are repaired with the case analysis lifted and every other
# net held, at a margin of 20%: the tree of run 038 was built on placement
# estimates and its routes came out up to 32% over the limit, and the nets
# split here are estimated the same way until they are routed.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || $net in $scan_nets} continue
    $net setDoNotTouch 1
    lappend held $net
}
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
foreach net $held {
    $net setDoNotTouch 0
}
puts "eco: [llength $scan_nets] scan tree nets repaired with [llength $held] nets held"

# Hold at every corner, then setup on the worst path of each endpoint. Both
# margins allow for the new detailed route of every net below: hold at FF
# was +8.9 ps in sign-off and +1.7 ps in flat timing after run 038's
# repair at 10 ps, and setup at SS +8.6 ps after a repair without margin.
repair_timing -hold -hold_margin 15
repair_timing -setup -setup_margin 10 -repair_tns 0 -max_iterations 100 -skip_last_gasp

# Only new and resized cells are legalized, so that their neighbours keep
# the places on which the repair timed them. Unlocked, the legalizer moved
# 746 instances in run 036 against 513 locked.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before_inst($name)] && [lindex $before_inst($name) end] eq [cell_footprint $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Nets to route again
# -----------------------------------------------------------------------------

set touched [dict create]
set changed_insts 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before_inst($name)] && $before_inst($name) eq [inst_state $inst]} continue
    incr changed_insts
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![info exists before_net($name)] || $before_net($name) ne [net_pins $net]} {
        dict set touched $name 1
    }
}
# Every wire is removed and the router runs from the guides as in the
# detailed-route stage. Routed incrementally, it stopped with DRT-1231 at
# scan registers whose scan-enable net had been rebuilt while their other
# nets kept their wires (run 041), and the repair here rebuilds the
# scan-enable tree. The nets that the repair touched get new guides below.
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts [format "eco: %d instances new, moved or resized; %d nets touched; %d wires removed" \
          $changed_insts [dict size $touched] $destroyed]

global_route -end_incremental -resistance_aware -allow_congestion

write_db $out/10_eco_pre.odb
