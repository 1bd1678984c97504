# =============================================================================
# detail_place.tcl
# Wire repair, setup repair and detailed placement
# =============================================================================

source $::env(TOP_ROOT)/flow/mtu_top/setup.tcl
load_stage 6_gpl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement

# The spine wires run up to 600 um, so slew and capacitance repair does
# most of the buffering here.
repair_design

# The worst paths are 30 levels and more in the RTL, which sizing cannot
# close, so setup repair works on the worst path of each endpoint only and
# is capped rather than left to spend SLVT and buffers on every endpoint.
repair_timing -setup -repair_tns 0 -max_iterations 400

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------

# The legalizer gives each site to one region, so the queue regions inside
# the spine region could take no cell (DPL-0016). Global placement has put
# every unit in its region, so the groups are dropped before legalizing.
foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}

detailed_placement
optimize_mirroring
check_placement -verbose

# Buffers from repair join the supplies here, after the last cell was added
global_connect

write_db $out/7_place.odb
