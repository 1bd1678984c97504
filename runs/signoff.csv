name,figure,value
mtu_bank,bench_hit_latency,8
mtu_bank,bench_lookup_rate,2
mtu_bank,cell_area_um2,2927.4
mtu_bank,core_area_um2,19092
mtu_bank,die_area_um2,19545.7
mtu_bank,excepted_endpoints,0
mtu_bank,exceptions,4
mtu_bank,hold_slack_ns,0.006466
mtu_bank,period_ns,1.25
mtu_bank,power_mw,64.7658
mtu_bank,setup_slack_ns,0.030567
mtu_bank,synth_cells,21452
mtu_bank,timed_endpoints,13730
mtu_bank,wire_length_um,216690
mtu_top,bench_hit_latency,8
mtu_top,bench_lookup_rate,2
mtu_top,cell_area_um2,17933.5
mtu_top,core_area_um2,329801
mtu_top,die_area_um2,332439
mtu_top,excepted_endpoints,9520
mtu_top,exceptions,18
mtu_top,hold_slack_ns,0.006551
mtu_top,max_delays_ns,6.25
mtu_top,period_ns,1.25
mtu_top,power_mw,549.846
mtu_top,setup_slack_ns,0.01333
mtu_top,synth_cells,112104
mtu_top,timed_endpoints,56074
mtu_top,wire_length_um,2.19242e+06
