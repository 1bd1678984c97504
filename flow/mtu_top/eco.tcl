# =============================================================================
# eco.tcl
# Slew, hold and setup repair on the routed database
# =============================================================================

# The tree stage repairs hold on placement estimates only, and the routes
# move the clock and data arrivals apart: run 035 left -23.9 ps of hold at
# FF and -12.4 ps at TT on the flow's extraction of its routes, and run 032
# left 2,037 pins over the slew limit at SS. This stage reads the extracted
# routes, repairs on them at every corner, legalizes the new and
# resized cells, removes the wires of every net whose pins changed or moved,
# and routes those nets again globally. The detailed router runs in a stage
# of its own (eco_route.tcl), since it can stop at a pin without an access
# point and must then be started again in a new session.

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
# Repair
# -----------------------------------------------------------------------------

global_route -start_incremental

# Slew and capacitance on the extracted wires first, then hold at every
# corner with the tree stage's 10 ps margin, then setup on the worst path
# of each endpoint.
#
# repair_design passes over constant nets: the buffers behind tie cells and
# the scan-enable tree under the mode's case analysis keep their slew misses.
# Repairing them here rebuilt 52 scan-enable nets, and the router then
# stopped with DRT-1231 on the registers of those nets (run 041), so the
# scan-enable tree must be repaired before the detailed route instead.
repair_design
repair_timing -hold -hold_margin 10
repair_timing -setup -repair_tns 0 -max_iterations 100 -skip_last_gasp

# Only new and resized cells are legalized, so that the routes of their
# neighbours stay valid. Unlocked, the legalizer moved 746 instances in run
# 036 against 513 locked.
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
set destroyed 0
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts [format "eco: %d instances new, moved or resized; %d nets touched, %d wires removed" \
          $changed_insts [dict size $touched] $destroyed]

global_route -end_incremental -resistance_aware -allow_congestion

write_db $out/10_eco_pre.odb
