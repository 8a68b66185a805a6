name,figure,value
mie,bench_hit_latency,7
mie,bench_lookups_per_kcycle,983
mie,bench_nodes_per_kcycle,21
mie,bench_stream_lookups_per_kcycle,74
mie,bench_stream_nodes_per_kcycle,19
mie,cell_area_um2,21500.1
mie,core_area_um2,85806.5
mie,die_area_um2,87516.4
mie,excepted_endpoints,1296
mie,exceptions,18
mie,hold_slack_ns,-0.026744
mie,max_delays_ns,11.176
mie,period_ns,1.176
mie,power_mw,145.987
mie,setup_slack_ns,-0.206475
mie,synth_cells,118195
mie,timed_endpoints,110656
mie,wire_length_um,2.13791e+06
