# =============================================================================
# scan.tcl
# Swap of the top's own flops for scan flops
# =============================================================================

source $::env(TOP_ROOT)/flow/mtu_top/setup.tcl
load_stage 4_pdn

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Flop swap
# -----------------------------------------------------------------------------

# DFFHQNx1..3 and SDFHx1..3 share the footprint and the QN polarity, so the
# swap keeps the function. swapMaster refuses masters with other pins, so
# each flop is rebuilt under its own name and group. First synchronizer
# stages stay plain flops, because a scan path would load the metastable
# node and a chain could end on one.
set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped 0
set kept    0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} continue
    if {[regexp {(^|/)stage1} [$inst getName]]} {
        incr kept
        continue
    }

    set name  [$inst getName]
    set group [$inst getGroup]
    set nets  {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    $inst rename "${name}_swap"
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}] $name]
    odb::dbInst_destroy $inst
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en_net
    incr swapped
}

global_connect
puts [format "scan swap: %d flops swapped, %d first synchronizer stages kept" $swapped $kept]

write_db $out/5_scan.odb
