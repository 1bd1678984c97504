# =============================================================================
# swap.tcl
# Flavour swaps for slew and setup on the final routes
# =============================================================================

# The repair stage estimates the routes of the nets that it changes, so the
# full route after it leaves some pins over the slew limit and some paths
# short of setup (run 042: 114 slew pins over all corners, -1.3 ps at SS).
# A faster flavour of the same cell keeps its outline and pins, so these
# swaps need no new routing. They are chosen here on the extracted routes
# and applied to the router's database by swap_apply.tcl in a new session,
# since this session's extraction drops the router's patches.

set top_corners {slow SS typical TT fast FF}
source $::env(TOP_ROOT)/flow/mtu_top/setup.tcl
# The SDC's port budgets are read once the parasitics are (port_reference.tcl)
source $::env(TOP_ROOT)/flow/mtu_top/port_reference.tcl
set ::clock_tree_built 1
load_stage 10_eco
file mkdir $out/reports

set block [ord::get_db_block]
set db    [ord::get_db]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# -----------------------------------------------------------------------------
# Parasitics of the routes
# -----------------------------------------------------------------------------

# The fillers of the final stage are placed here too, so that the extractor
# reads the same rows. Run 042's worst path read +5.9 ps at SS here and
# -1.3 ps in the final stage with the same netlist, and the fillers did not
# explain the difference (run 043), so setup is swapped with a margin.
set fillers {}
foreach vt {L R SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_$vt
    }
}
filler_placement $fillers

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/10_swap.spef
foreach corner [dict keys $top_corners] {
    read_spef -corner $corner $out/10_swap.spef
}
file delete $out/10_swap.spef
read_port_budgets

array set before_master {}
foreach inst [$block getInsts] {
    set before_master([$inst getName]) [[$inst getMaster] getName]
}
report_corner_timing $out/reports/10_swap_before.txt

# -----------------------------------------------------------------------------
# Slew
# -----------------------------------------------------------------------------

# Pins over the slew limit at any corner, from the checker's own report
proc slew_violations {} {
    set file $::out/reports/10_swap_slew.txt
    report_check_types -max_slew -violators > $file
    set pins {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin]} {
            error "swap: line not read in the slew report: $line"
        }
        lappend pins $pin
    }
    close $channel
    return $pins
}

proc fastest_flavor {master} {
    if {[regexp {^(.*)_(L|R)$} $master -> base]} {
        return ${base}_SL
    }
    return ""
}

# Each round moves the driver of every net with a pin over the limit to
# SLVT. A partition's output or a top port has no driver to swap, and the
# clock tree is left to the trim stage.
set slew_swaps 0
set slew_kept {}
for {set round 0} {$round < 3} {incr round} {
    set pins [slew_violations]
    puts "swap: round $round, [llength $pins] pins over the slew limit"
    set chosen {}
    foreach pin $pins {
        set sta_pin [sta::find_pin $pin]
        if {$sta_pin eq "NULL" || $sta_pin eq ""} {
            error "swap: no pin $pin"
        }
        if {[catch {sta::sta_to_db_pin $sta_pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
            dict set slew_kept $pin "port"
            continue
        }
        set net [$iterm getNet]
        if {[$net getSigType] eq "CLOCK"} {
            dict set slew_kept $pin "clock net"
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || [[$driver getMaster] isBlock]} {
            dict set slew_kept $pin "driven by a partition or port"
            continue
        }
        set faster [fastest_flavor [[$driver getMaster] getName]]
        if {$faster eq ""} {
            dict set slew_kept $pin "driver [$driver getName] is SLVT"
            continue
        }
        dict set chosen [$driver getName] $faster
    }
    if {![dict size $chosen]} break
    dict for {name master} $chosen {
        [$block findInst $name] swapMaster [$db findMaster $master]
        incr slew_swaps
    }
}
set pins [slew_violations]
puts "swap: $slew_swaps drivers swapped for slew, [llength $pins] pins over the limit remain"

# -----------------------------------------------------------------------------
# Setup
# -----------------------------------------------------------------------------

# Faster flavours only, with 15 ps of margin. The swap marks
# the cell's nets for the global router, which must be started for it and is
# never ended here.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 15 -repair_tns 100 -max_iterations 200 -skip_last_gasp

# -----------------------------------------------------------------------------
# Hold
# -----------------------------------------------------------------------------

# A faster cell also shortens the hold paths through it. Any swapped cell
# with an output under 5 ps of hold slack at some corner goes back to its
# own flavour.
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before_master($name)]} {
        error "swap: new instance $name, which swap_apply.tcl cannot make"
    }
    if {$before_master($name) eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [sta::find_pin "[string map {\\ {}} $name]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} {
            error "swap: no timing pin for $name"
        }
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < 5.0} {
            $inst swapMaster [$db findMaster $before_master($name)]
            incr restored
            break
        }
    }
}
puts "swap: $restored cells restored for hold"

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_corner_timing $out/reports/10_swap_timing.txt
report_cell_mix $out/reports/10_swap_cells.txt

set channel [open $out/reports/10_swap_kept.txt w]
foreach pin [slew_violations] {
    set reason [expr {[dict exists $slew_kept $pin] ? [dict get $slew_kept $pin] : "driver swapped"}]
    puts $channel [format "%-60s %s" $pin $reason]
}
close $channel

# Every cell whose master changed, for swap_apply.tcl
set swaps 0
set channel [open $out/10_swap_list.txt w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$before_master([$inst getName]) ne $master} {
        puts $channel [list [$inst getName] $master]
        incr swaps
    }
}
close $channel
puts "swap: $swaps cells change flavour"
