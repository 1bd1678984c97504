# =============================================================================
# scan.tcl
# Swap every flop for its scan twin
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_libraries SS
read_db $build/4_pdn.odb
read_sdc $sdc_func

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# -----------------------------------------------------------------------------
# Flop swap
# -----------------------------------------------------------------------------

# SDFHx has QN only, like the DFFHQNx that synthesis maps to, so the data
# path keeps its polarity and only the chains invert. The twin is the same
# drive and Vt. Any other sequential master stops the stage, because none of
# the kit's scan flops has an asynchronous reset or a Q output.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} $name]} {
            error "scan: [$inst getName] is a $name, which has no scan twin"
        }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

    set instance_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $instance_name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

global_connect
puts "scan: $swapped flops swapped for SDFH, scan inputs left for stitching"

report_stage 5_scan
write_db $build/5_scan.odb
