# =============================================================================
# floorplan.tcl
# Top outline, rows, tracks and port placement
# =============================================================================

source $::env(TOP_ROOT)/flow/mtu_top/setup.tcl

read_physical_views $platform
read_verilog $out/1_synth.v
link_design mtu_top
read_sdc $root/flow/sdc/mtu_top.func.sdc
set_parasitics

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set plan [top_plan]
set die_width  [dict get $plan width]
set die_height [dict get $plan height]
set core_inset [dict get $plan core_inset]
puts [format "outline %.2f x %.2f um" $die_width $die_height]

initialize_floorplan \
    -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]

source $platform/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

# West and east edges take the horizontal layers M4 and M6, the south edge
# the vertical layers M5 and M7. M8 and M9 stay free for the supply mesh.
proc port_bits {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

# The pin placer needs each ordered group inside one of its edge sections,
# so a long bus is kept in order in pieces of at most 96 bits.
proc ordered_pins {names region} {
    for {set first 0} {$first < [llength $names]} {incr first 96} {
        set_io_pin_constraint -group -order -pin_names [lrange $names $first [expr {$first + 95}]] -region $region
    }
}

# Edge spans in um, from the die's lower-left corner along each edge.
proc span {edge from to} {
    return [format "%s:%.2f-%.2f" $edge $from $to]
}
set spine_mid [expr {([dict get $plan spine_low] + [dict get $plan spine_high]) / 2.0}]
set top_edge  [expr {$die_height - 4.0}]

# trace bus centred on the spine on the west edge, facing the intake
ordered_pins [concat [port_bits trace_valid] [port_bits trace_ready] [port_bits trace_data*]] \
    [span left [expr {$spine_mid - 110}] [expr {$spine_mid + 110}]]

# violation port above it, next to the policy unit
ordered_pins [concat [port_bits viol_valid] [port_bits viol_ready] [port_bits viol_data*]] \
    [span left [expr {$spine_mid + 114}] $top_edge]

# AXI channels on the east edge, read channels south of the write channels
ordered_pins [concat [port_bits axi_ar*] [port_bits axi_r*]] [span right 4 [expr {$spine_mid - 2}]]
ordered_pins [concat [port_bits axi_aw*] [port_bits axi_w*] [port_bits axi_b*]] [span right [expr {$spine_mid + 2}] $top_edge]

# register ring and its reset at the south-west corner
ordered_pins [concat [port_bits ring_clk] [port_bits ring_rst_n] [port_bits ring_in*] [port_bits ring_out*]] \
    [span bottom 4 120]

# test ports and the clk reset along the south edge, east of the ring
ordered_pins [concat [port_bits scan_en] [port_bits scan_mode] [port_bits scan_in*]] [span bottom 124 300]
set column_x [dict get $plan column_x]
set channel_x [expr {([lindex $column_x 1] + [dict get $plan bank_width] + [lindex $column_x 2]) / 2.0}]
ordered_pins [concat [port_bits rst_n] [port_bits scan_out*]] [span bottom [expr {$channel_x + 20}] [expr {$channel_x + 200}]]

# clk enters under the middle channel, which is east of the edge's middle
# because the west column is wider than the east one. The trunk then runs
# straight up the channel to the spine. The pin lies on an M7 track and is
# as wide as an M7 wire: the kit allows no M7 shape whose horizontal width is
# an even multiple of the minimum width (rule M7.W.3 of the ASAP7 design rule
# manual, section 3.16).
set clk_x [expr {round(($channel_x - 0.016) / 0.064) * 0.064 + 0.016}]
place_pin -pin_name clk -layer M7 -location [list $clk_x 0.3] -pin_size {0.032 0.6}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

write_db $out/2_floorplan.odb
