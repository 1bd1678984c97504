# =============================================================================
# final.tcl
# Filler, supply connection, final database and routed timing
# =============================================================================

set top_corners {slow SS typical TT fast FF}
source $::env(TOP_ROOT)/flow/mtu_top/setup.tcl
# The SDC's port budgets are read once the parasitics are (port_reference.tcl)
source $::env(TOP_ROOT)/flow/mtu_top/port_reference.tcl
set ::clock_tree_built 1
load_stage 10_slew
file mkdir $out/reports

# -----------------------------------------------------------------------------
# Scan-out tie-off
# -----------------------------------------------------------------------------

# Stitching moved each scan_out port off the RTL's tie-off, whose buffer still
# drives the old net. Written Verilog names that net after the port, so the
# buffer, and the tie cell once it drives nothing else, are removed here.
foreach net [[ord::get_db_block] getNets] {
    if {![string match "scan_out*" [$net getName]] || [llength [$net getBTerms]] > 0} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set buffer [$iterm getInst]
        set input  [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        if {$input ne "NULL" && [llength [$input getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$input getITerms] 0] getInst]
            odb::dbNet_destroy $input
        }
    }
    odb::dbNet_destroy $net
}

# -----------------------------------------------------------------------------
# Bump landing pads
# -----------------------------------------------------------------------------

# The grid stage draws a 16 um pad on M9 at each bump, but M9 allows 2 um at
# most (M9.W.5 of the kit's deck, 206 markers in run 038). The pads are
# removed here rather than in the grid stage, whose change would route the
# whole top again. The bumps stay in bumps.txt, on the 2 um M9 straps where
# the drop analysis feeds them.
set m9        [[ord::get_db_tech] findLayer M9]
# The technology LEF gives M9 no MAXWIDTH, so the deck's limit is set here.
set max_width [expr {round(2.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
set removed   0
foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} continue
            if {min([$box getDX], [$box getDY]) <= $max_width} continue
            odb::dbSBox_destroy $box
            incr removed
        }
        # The pads have a wire of their own, which the DEF writer would
        # otherwise write as an empty ROUTED statement.
        if {[llength [$swire getWires]] == 0} {
            odb::dbSWire_destroy $swire
        }
    }
}
set channel [open $out/bumps.txt]
set bumps [llength [split [string trim [read $channel]] \n]]
close $channel
puts "final: $removed bump pads removed from M9, $bumps bumps"
if {$removed != $bumps} {
    error "final: $removed pads removed, not one for each bump of bumps.txt"
}

# -----------------------------------------------------------------------------
# Filler and supplies
# -----------------------------------------------------------------------------

# Fillers have only rails, so they go in after routing. Each Vt flavor needs
# its own, or the filler step stops at the first SLVT row gap (DPL-0050).
set fillers {}
foreach vt {L R SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db      $out/final.odb
write_def     $out/final.def
write_verilog $out/final.v

# -----------------------------------------------------------------------------
# Routed timing
# -----------------------------------------------------------------------------

# One extraction serves every corner, but it annotates only the first, so
# the SPEF is read back for each.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner [dict keys $top_corners] {
    read_spef -corner $corner $out/final.spef
}

read_port_budgets
report_corner_timing $out/reports/final_timing.txt
report_clock_insertion $out/reports/final_clock.txt

# Limits of the functional mode over all corners. Neither Liberty nor the
# SDC limits fanout, and the fanout count crashed OpenROAD (run 042).
set channel [open $out/reports/final_electrical.txt w]
foreach check {slew capacitance} {
    if {[catch {sta::max_${check}_violation_count} count]} {
        set count "not counted: $count"
    }
    puts $channel "max $check violations: $count"
    puts "final: max $check violations: $count"
}
close $channel
