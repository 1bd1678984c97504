# =============================================================================
# trim.tcl
# Threshold-flavour swaps for skew and setup on the routed database
# =============================================================================

# The kit's LVT, RVT and SLVT cells of one size share their outline and pin
# shapes and differ only in their implant layers, so a swap between flavours
# leaves every route valid and needs no new routing. In run 036 the status
# snapshot registers behind their clock gate arrived 24 to 30 ps before
# every other register at SS, and so set the skew on their own.
#
# The swaps are chosen here on the extracted routes and written to a list,
# which trim_apply.tcl applies to the router's database in a new session.
# This session's database is not kept: its extraction drops the router's
# patches, and the global router, which must run for the resizer's swaps,
# removes the wires of every net that a swap touched (124 nets in run 037).

set top_corners {slow SS typical TT fast FF}
source $::env(TOP_ROOT)/flow/mtu_top/setup.tcl
# The SDC's port budgets are read once the parasitics are (port_reference.tcl)
source $::env(TOP_ROOT)/flow/mtu_top/port_reference.tcl
set ::clock_tree_built 1
load_stage 10_drt
file mkdir $out/reports

set block [ord::get_db_block]
set db    [ord::get_db]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# -----------------------------------------------------------------------------
# Parasitics of the routes
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/10_trim.spef
foreach corner [dict keys $top_corners] {
    read_spef -corner $corner $out/10_trim.spef
}
file delete $out/10_trim.spef
read_port_budgets

array set before_master {}
foreach inst [$block getInsts] {
    set before_master([$inst getName]) [[$inst getMaster] getName]
}
report_corner_timing $out/reports/10_trim_before.txt
report_clock_insertion $out/reports/10_trim_before_clock.txt

# -----------------------------------------------------------------------------
# Clock skew
# -----------------------------------------------------------------------------

proc clock_input {inst} {
    set name [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    return [[$inst findITerm $name] getNet]
}

proc slower_flavor {master} {
    foreach {from to} {_SL _L _L _R} {
        if {[string match *$from $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return ""
}

# Clock cells above each sink, from the sink's leaf driver up to the clk
# port, as lists of instance names ordered from the leaf up
proc clock_paths {} {
    set paths {}
    set sinks [dict keys [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]]
    foreach pin [concat $sinks [get_pins u_bank*/clk]] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set cells {}
        set driver [net_driver $net]
        while {$driver ne "" && [regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
            lappend cells [$driver getName]
            set driver [net_driver [clock_input $driver]]
        }
        dict set paths [get_full_name $pin] $cells
    }
    return $paths
}

# Arrival of each register clock pin at SS in ps, and the earliest and
# latest sink of all, the partitions' internal latency included
proc slow_arrivals {} {
    set arrivals {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        dict set arrivals [get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]
    }
    set times [dict values $arrivals]
    set first [tcl::mathfunc::min {*}$times]
    set last  [tcl::mathfunc::max {*}$times]
    foreach pin [get_pins u_bank*/clk] {
        set time [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow] * 1e12}]
        set first [expr {min($first, $time + [bank_internal_latency slow min])}]
        set last  [expr {max($last, $time + [bank_internal_latency slow max])}]
    }
    return [list $arrivals $first $last]
}

# Each round takes the registers that arrive more than the aim before the
# latest sink, finds the highest clock cells that drive only such registers,
# and moves each one flavour slower. A round that does not narrow the skew
# is undone.
set skew_aim 90.0
set paths [clock_paths]
set swapped_clock {}
lassign [slow_arrivals] arrivals first last
for {set round 0} {$round < 6} {incr round} {
    set floor [expr {$last - $skew_aim}]
    puts [format "trim: round %d, skew %.1f ps (%.1f to %.1f)" $round [expr {$last - $first}] $first $last]
    if {$first >= $floor} break

    set total {}
    set early {}
    dict for {pin cells} $paths {
        set is_early [expr {[dict exists $arrivals $pin] && [dict get $arrivals $pin] < $floor}]
        foreach cell $cells {
            dict incr total $cell
            if {$is_early} {
                dict incr early $cell
            }
        }
    }
    # The highest cell of the early run of each path that is not yet RVT
    set chosen {}
    dict for {pin cells} $paths {
        set run {}
        foreach cell $cells {
            if {![dict exists $early $cell] || [dict get $early $cell] != [dict get $total $cell]} break
            set run [linsert $run 0 $cell]
        }
        foreach cell $run {
            if {[slower_flavor [[[$block findInst $cell] getMaster] getName]] ne ""} {
                dict set chosen $cell 1
                break
            }
        }
    }

    set undo {}
    foreach name [dict keys $chosen] {
        set inst   [$block findInst $name]
        set master [[$inst getMaster] getName]
        set slower [slower_flavor $master]
        if {$slower eq ""} continue
        $inst swapMaster [$db findMaster $slower]
        lappend undo $inst $master
    }
    if {![llength $undo]} break

    lassign [slow_arrivals] new_arrivals new_first new_last
    if {$new_last - $new_first >= $last - $first} {
        foreach {inst master} $undo {
            $inst swapMaster [$db findMaster $master]
        }
        puts "trim: round $round undone"
        break
    }
    foreach {inst master} $undo {
        lappend swapped_clock "[$inst getName] $master [[$inst getMaster] getName]"
    }
    lassign [list $new_arrivals $new_first $new_last] arrivals first last
}

# -----------------------------------------------------------------------------
# Setup
# -----------------------------------------------------------------------------

# Faster flavours only. The swap marks the cell's nets for the global
# router, which must be started for it (a segmentation fault in
# addDirtyNet otherwise), and is never ended here.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -repair_tns 100 -max_iterations 200 -skip_last_gasp

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set channel [open $out/reports/10_trim_swaps.txt w]
foreach line $swapped_clock {
    puts $channel "clock $line"
}
close $channel
puts "trim: [llength $swapped_clock] clock cells swapped"

report_corner_timing $out/reports/10_trim_timing.txt
report_clock_insertion $out/reports/10_trim_clock.txt

# Every cell whose master changed, for trim_apply.tcl
set swaps 0
set channel [open $out/10_trim_swaps.txt w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$before_master([$inst getName]) ne $master} {
        puts $channel [list [$inst getName] $master]
        incr swaps
    }
}
close $channel
puts "trim: $swaps cells change flavour"
