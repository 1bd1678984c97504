# =============================================================================
# port_reference.tcl
# Port budgets of clk against both the top's and a flat session's reference
# =============================================================================
#
# The SDC sets every port budget of clk against the top register nearest
# the mean clock arrival (at_mean_arrival). In the top's own session the
# partitions are timing views and their sinks stay out of that mean; a flat
# session of both levels counts them, 23,616 of 35,542 sinks, and its
# reference moves by the partitions' offset from the top's registers times
# their share: 22 ps earlier at SS in run 047, where the port paths met
# their budgets in the top's session and missed them read flat. The layout
# must meet the budgets in both sessions.
#
# A port has one reference pin per clock edge, and OpenSTA can't replace
# one that is set, so the stages that repair timing on the built tree read
# the SDC in two parts: the part before the port budgets (clocks, case
# analysis, port drive and load, derates) when the database is loaded, and
# the rest once the parasitics are read. The second part is the SDC's own
# text with two changes:
# * the reference of clk is the top register nearest the earlier of the
#   two means at every corner: the top registers' mean, and the mean over
#   every sink of both levels as clock_insertion (setup.tcl) estimates it,
#   each partition's sinks at its pin's arrival plus the mean internal
#   latency that the partition's view stage writes;
# * the checks that the later mean decides, input setup and output hold,
#   get that mean's distance from the earlier one at the worst corner: it
#   is added to each -max input delay and taken from each -min output
#   delay against clk.
# Output setup and input hold are then timed against the earlier mean, the
# others against the later, so each check meets the tighter of the two.
# The part is written to the stage's folder. The sign-off SDC is not
# changed.

proc port_sdc_parts {} {
    set file $::env(TOP_ROOT)/flow/sdc/mtu_top.func.sdc
    set channel [open $file]
    set text [read $channel]
    close $channel
    set split {source /opt/signoff/sdc.tcl}
    set at [string first $split $text]
    if {$at < 0 || [string first $split $text [expr {$at + 1}]] >= 0} {
        error "port_reference: '$split' is not in $file exactly once"
    }
    return [list [string range $text 0 [expr {$at - 1}]] [string range $text $at end]]
}

# load_stage of setup.tcl, with only the part of the SDC before the port
# budgets; the clocks are propagated, as the SDC's reference would set them.
proc load_stage {name} {
    read_db $::env(TOP_OUT)/$name.odb
    # One free site on each side of every cell at each legalization (as in
    # setup.tcl)
    set_placement_padding -global -left 1 -right 1
    set file $::env(TOP_OUT)/mtu_top.clocks.sdc
    set channel [open $file w]
    puts $channel "# Written by flow/mtu_top/port_reference.tcl: flow/sdc/mtu_top.func.sdc up to its port budgets"
    puts -nonewline $channel [lindex [port_sdc_parts] 0]
    close $channel
    read_sdc $file
    source /opt/signoff/sdc.tcl
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_parasitics
}

proc read_port_budgets {} {
    source /opt/signoff/sdc.tcl
    ::clock_arrival::measure clk

    # Earlier and later of the two means at each corner, in ps
    set early {}
    set spread 0.0
    dict for {corner insertion} [clock_insertion] {
        set top  [dict get $insertion register_mean]
        set flat [dict get $insertion all_mean]
        dict set early $corner [expr {min($top, $flat)}]
        set spread [expr {max($spread, abs($top - $flat))}]
        lappend means [format "%s %.1f/%.1f ps" $corner $top $flat]
    }
    set spread [expr {round($spread * 10.0) / 10.0}]

    # The top register nearest the earlier mean at every corner
    set best ""
    set best_off Inf
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising clk]} continue
        set off 0.0
        dict for {corner time} [dict get $rising clk] {
            set off [expr {max($off, abs($time * 1e12 - [dict get $early $corner]))}]
        }
        if {$off < $best_off || ($off == $best_off && [get_full_name $pin] < [get_full_name $best])} {
            set best $pin
            set best_off $off
        }
    }
    if {$best eq ""} {
        error "read_port_budgets: no register of clk found"
    }
    set ::port_reference [list -clock clk -reference_pin $best]

    # The SDC's budgets, with the reference and the later checks changed
    set lines {}
    set reference 0
    set moved 0
    set kept 0
    foreach line [split [lindex [port_sdc_parts] 1] "\n"] {
        if {$line eq {set outside [at_mean_arrival clk]}} {
            set line {set outside $::port_reference}
            incr reference
        } elseif {[regexp {^(set_input_delay\s+\{\*\}\$outside\s+-max\s+)([0-9.]+)(\s.*)$} $line -> head value tail]} {
            set line "$head[expr {$value + $spread}]$tail"
            incr moved
        } elseif {[regexp {^(set_output_delay\s+\{\*\}\$outside\s+-min\s+)([0-9.]+)(\s.*)$} $line -> head value tail]} {
            set line "$head[expr {$value - $spread}]$tail"
            incr moved
        } elseif {[regexp {^set_(input|output)_delay\s+\{\*\}\$outside\s} $line]} {
            incr kept
        }
        lappend lines $line
    }
    if {$reference != 1 || $moved == 0 || $kept != $moved} {
        error "read_port_budgets: $reference references, $moved budgets moved, $kept kept in the SDC"
    }
    set file $::env(TOP_OUT)/mtu_top.ports.sdc
    set channel [open $file w]
    puts $channel "# Written by flow/mtu_top/port_reference.tcl from flow/sdc/mtu_top.func.sdc: clk budgets against\
                   [get_full_name $best], input setup and output hold $spread ps tighter"
    puts $channel [join $lines "\n"]
    close $channel
    read_sdc $file
    puts [format "port reference: %s, %.1f ps from the earlier mean; means top/flat %s; %d budgets %.1f ps tighter" \
              [get_full_name $best] $best_off [join $means ", "] $moved $spread]
}
