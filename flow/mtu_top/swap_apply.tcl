# =============================================================================
# swap_apply.tcl
# Flavour swaps of swap.tcl on the router's database
# =============================================================================

source $::env(TOP_ROOT)/flow/mtu_top/setup.tcl
set ::clock_tree_built 1
load_stage 10_eco
file mkdir $out/reports

set block [ord::get_db_block]
set db    [ord::get_db]

# A swap must keep the cell's size and function, so only the flavour suffix
# may differ.
set channel [open $out/10_swap_list.txt]
set swaps 0
foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} continue
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "swap_apply: no instance $name"
    }
    set old [[$inst getMaster] getName]
    if {[regsub {_(SL|L|R)$} $old {}] ne [regsub {_(SL|L|R)$} $master {}]} {
        error "swap_apply: $name would change from $old to $master"
    }
    $inst swapMaster [$db findMaster $master]
    incr swaps
}
close $channel
puts "swap_apply: $swaps cells swapped"

# Every net keeps its wires
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        error "swap_apply: net [$net getName] has no wires"
    }
}

report_cell_mix $out/reports/10_swap_apply_cells.txt
write_db $out/10_swap.odb
