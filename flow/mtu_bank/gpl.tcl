# =============================================================================
# gpl.tcl
# Timing-driven global placement and scan stitching
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_libraries SS
read_db $build/5_scan.odb
read_sdc $sdc_func
set_parasitics

# scan_en is left free in the flow so that shift paths get repair too. The
# sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

global_placement \
    -timing_driven \
    -routability_driven \
    -density 0.60 \
    -pad_left 1 \
    -pad_right 1

# -----------------------------------------------------------------------------
# Scan stitching by placement
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set clock [[$block findBTerm clk] getNet]

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne $clock} {
        set driver [$clock_net getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]] ||
            [[[$driver getInst] findITerm CLK] getNet] ne $clock} {
            error "scan: [$inst getName] is clocked by [$clock_net getName], not by clk"
        }
    }
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
}

# The chains share the flops in vertical bands of equal count. Each
# chain snakes through 5.4 um rows of its band from north to south, which
# keeps every scan hop short.
set chains     [setting SCAN_CHAINS]
set max_length [setting SCAN_MAX_LENGTH]
set count      [llength $flops]
if {$count > $chains * $max_length} {
    error "scan: $count flops exceed $chains chains of $max_length"
}
set band_size [expr {int(ceil(double($count) / $chains))}]
set band_rows [expr {round(5.4 * $dbu)}]

set by_x [lsort -integer -index 0 $flops]
for {set c 0} {$c < $chains} {incr c} {
    set band [lrange $by_x [expr {$c * $band_size}] [expr {($c + 1) * $band_size - 1}]]
    set rows {}
    foreach flop $band {
        dict lappend rows [expr {[lindex $flop 1] / $band_rows}] $flop
    }
    set order {}
    set westward 0
    foreach row [lsort -integer -decreasing [dict keys $rows]] {
        set members [lsort -integer -index 0 [dict get $rows $row]]
        if {$westward} { set members [lreverse $members] }
        foreach flop $members { lappend order [lindex $flop 2] }
        set westward [expr {!$westward}]
    }

    set previous [[$block findBTerm "scan_in\[$c\]"] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$block makeNewNetName]]
            $output connect $previous
        }
    }

    # The RTL ties the scan output low. The tie is removed, and a buffer
    # beside the last flop drives the port to keep the port load off the
    # functional net.
    set port [$block findBTerm "scan_out\[$c\]"]
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {[llength [$tied getITerms]] == 0} { odb::dbNet_destroy $tied }
    }
    set out_net [odb::dbNet_create $block "scan_chain${c}_out"]
    $port connect $out_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_chain${c}_out_buffer"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED

    puts "scan: chain $c holds [llength $order] flops"
}

global_connect

report_stage 6_gpl
write_db $build/6_gpl.odb
