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

# The tree and global-route stages balance the groups on estimated and
# globally routed wires, and the detailed routes move the partitions' long
# clock wires and the top's short ones apart: in run 048 the partitions'
# sinks came 34 ps before the top's registers at SS on the final routes.
# The top's own session sets the port budgets' reference from the top's
# registers, and a flat session from every sink of both levels, so that
# offset moved the flat reference 22 ps earlier (run 047). Delay stages go
# in front of the root of whichever side arrives early here, by the mean
# of the top's registers against the mean of the partitions' sinks at SS.
# Each stage drives only the root's input, so every routed net but the
# feed keeps its extracted parasitics. A BUFx4 stage adds about 30 ps at SS.
set stage_delay 30.0
set insertion [dict get [clock_insertion] slow]
set bank_offset [expr {[dict get $insertion register_mean] - [dict get $insertion bank_mean]}]
set count [expr {min(3, int(round(abs($bank_offset) / $stage_delay)))}]
set roots [expr {$bank_offset > 0 ? {clk_bank_root} : {clk_register_root clk_west_root clk_east_root clk_corner_root}}]
puts [format "eco balance: registers %.1f ps, partition sinks %.1f ps at SS, %d stages in front of %s" \
          [dict get $insertion register_mean] [dict get $insertion bank_mean] $count $roots]

# insert_buffer legalizes each new buffer in the router's incremental mode,
# which stops with a floating-point exception unless the legalizer has run
# once in the session; the routed placement is legal, so nothing moves.
detailed_placement
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set eco_stages 0
foreach name $roots {
    set root [get_cells ${name}*]
    if {[llength $root] != 1} {
        error "eco balance: [llength $root] cells match $name"
    }
    set location [lmap value [[sta::sta_to_db_inst $root] getLocation] {expr {$value / double($dbu)}}]
    for {set stage 0} {$stage < $count} {incr stage} {
        set input [get_pins [get_full_name $root]/A]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets -of_objects $input] -load_pins $input \
            -location $location -buffer_name clk_eco_delay_${eco_stages}_ -net_name clk_eco_delay_${eco_stages}_net
        incr eco_stages
    }
}
puts "eco balance: $eco_stages delay stages"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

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
