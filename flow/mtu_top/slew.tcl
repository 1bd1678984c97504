# =============================================================================
# slew.tcl
# Buffers for the last slew misses on the routes
# =============================================================================

# The swap stage leaves pins over the slew limit whose drivers are already
# SLVT or are partition outputs (run 043: 80 pins at some corner, 54 of
# them on two scan-enable nets of 64 loads). Only new buffers mend those.
# The nets with such a pin are repaired here on the extracted routes, with
# every other net held, and only the nets whose pins change lose their
# wires. slew_route.tcl routes them in a session of its own.

set top_corners {slow SS typical TT fast FF}
source $::env(TOP_ROOT)/flow/mtu_top/setup.tcl
set ::clock_tree_built 1
load_stage 10_swap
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

# Placement estimates are made first, so that the repair estimates its new
# nets from their pins instead of a wire-load model. The extracted routes
# then replace them on every net that exists.
estimate_parasitics -placement
foreach corner [dict keys $top_corners] {
    read_spef -corner $corner $out/10_swap.spef
}
report_corner_timing $out/reports/10_slew_before.txt

# -----------------------------------------------------------------------------
# Nets over the limit
# -----------------------------------------------------------------------------

proc slew_violations {file} {
    report_check_types -max_slew -violators > $file
    set pins {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin]} {
            error "slew: line not read in the slew report: $line"
        }
        lappend pins $pin
    }
    close $channel
    return $pins
}

set pins [slew_violations $out/reports/10_slew_before_slew.txt]
set repaired [dict create]
foreach pin $pins {
    set sta_pin [sta::find_pin $pin]
    if {$sta_pin eq "NULL" || $sta_pin eq ""} {
        error "slew: no pin $pin"
    }
    if {[catch {sta::sta_to_db_pin $sta_pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
        error "slew: $pin is a port, which this stage does not repair"
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} {
        error "slew: $pin is on the clock net [$net getName], which this stage does not repair"
    }
    dict set repaired [$net getName] $net
}
puts "slew: [llength $pins] pins over the limit on [dict size $repaired] nets"

# -----------------------------------------------------------------------------
# State before the repair
# -----------------------------------------------------------------------------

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
proc inst_state {inst} {
    return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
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

# The case analysis on the scan ports is lifted, since repair_design passes
# over constant nets and the scan-enable nets are constant in this mode.
# The margin of 40% allows for the new nets, which are estimated until they
# are routed. At 20% (run 045) the routes of a repaired scan-enable net and
# of two long-wire segments came out up to 0.405 ns, 27% over the limit,
# where the stage's own estimate had left no pin over the limit.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $repaired [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
}
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 40 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
foreach net $held {
    $net setDoNotTouch 0
}

# The repair leaves some partition outputs over the limit: in run 044 the
# wire from rsp_tag[13] of three partitions to its first buffer, 2 to 7 ps
# over. Each such net gets a buffer just outside the partition's pin edge.
set dbu   [$block getDbUnitsPerMicron]
set added {}
foreach pin [slew_violations $out/reports/10_slew_repair_slew.txt] {
    set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
    set net [$iterm getNet]
    if {[$net getName] in $added} continue
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver $other
        }
    }
    if {$driver eq "" || ![[[$driver getInst] getMaster] isBlock]} continue
    set pin_box  [$driver getBBox]
    set bank_box [[$driver getInst] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    if {[$pin_box yMin] > ([$bank_box yMin] + [$bank_box yMax]) / 2} {
        set y [expr {[$bank_box yMax] / double($dbu) + 0.54}]
    } else {
        set y [expr {[$bank_box yMin] / double($dbu) - 0.81}]
    }
    insert_buffer -net [get_nets -of_objects [get_pins $pin]] -buffer_cell BUFx4f_ASAP7_75t_L \
        -location [list $x $y] -buffer_name slew_port_buffer -net_name slew_port_net
    lappend added [$net getName]
}
puts "slew: [llength $added] buffers at partition pins"

# Only the new and resized cells are legalized, after those that the repair
# put over a partition or in a channel are moved out as in placement
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before_inst($name)] && $before_inst($name) eq [inst_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
move_off_partitions
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Nets to route again
# -----------------------------------------------------------------------------

set touched [dict create]
set changed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before_inst($name)] && $before_inst($name) eq [inst_state $inst]} continue
    lappend changed_insts "$name [[$inst getMaster] getName]"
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
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts [format "slew: %d instances new, moved or resized; %d nets touched; %d wires removed" \
          [llength $changed_insts] [dict size $touched] $destroyed]

set channel [open $out/reports/10_slew_cells.txt w]
puts $channel [join $changed_insts \n]
close $channel

report_corner_timing $out/reports/10_slew_repaired.txt
slew_violations $out/reports/10_slew_repaired_slew.txt

global_route -end_incremental -resistance_aware -allow_congestion

write_db $out/10_slew_pre.odb
