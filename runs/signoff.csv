name,figure,value
switch_tile,bench_cycles,2640
switch_tile,bench_flits_per_cycle,5.06
switch_tile,bench_latency_cycles,5
switch_tile,bench_one_vc_flits_per_cycle,0.625
switch_tile,bench_two_vc_flits_per_cycle,1
switch_tile,cell_area_um2,6955.45
switch_tile,core_area_um2,17802.5
switch_tile,die_area_um2,19160.2
switch_tile,excepted_endpoints,0
switch_tile,exceptions,2
switch_tile,hold_slack_ns,0.008186
switch_tile,period_ns,1.111
switch_tile,power_mw,51.1831
switch_tile,setup_slack_ns,0.060477
switch_tile,synth_cells,38449
switch_tile,timed_endpoints,35704
switch_tile,wire_length_um,502809
switch_tile-b,bench_cycles,2643
switch_tile-b,bench_flits_per_cycle,5.11
switch_tile-b,bench_latency_cycles,5
switch_tile-b,bench_one_vc_flits_per_cycle,0.625
switch_tile-b,bench_two_vc_flits_per_cycle,1
switch_tile-b,cell_area_um2,6955.45
switch_tile-b,core_area_um2,17802.5
switch_tile-b,die_area_um2,19160.2
switch_tile-b,excepted_endpoints,0
switch_tile-b,exceptions,2
switch_tile-b,hold_slack_ns,0.004676
switch_tile-b,period_ns,1.111
switch_tile-b,power_mw,51.2664
switch_tile-b,setup_slack_ns,0.020687
switch_tile-b,synth_cells,38254
switch_tile-b,timed_endpoints,35706
switch_tile-b,wire_length_um,505500
switch_tile-c,bench_cycles,2643
switch_tile-c,bench_flits_per_cycle,5.11
switch_tile-c,bench_latency_cycles,5
switch_tile-c,bench_one_vc_flits_per_cycle,0.625
switch_tile-c,bench_two_vc_flits_per_cycle,1
switch_tile-c,cell_area_um2,6955.45
switch_tile-c,core_area_um2,17802.5
switch_tile-c,die_area_um2,19160.2
switch_tile-c,excepted_endpoints,0
switch_tile-c,exceptions,2
switch_tile-c,hold_slack_ns,0.005324
switch_tile-c,period_ns,1.111
switch_tile-c,power_mw,51.2676
switch_tile-c,setup_slack_ns,0.016835
switch_tile-c,synth_cells,38575
switch_tile-c,timed_endpoints,35708
switch_tile-c,wire_length_um,505990
switch_tile_1ghz,bench_cycles,2643
switch_tile_1ghz,bench_flits_per_cycle,5.11
switch_tile_1ghz,bench_latency_cycles,5
switch_tile_1ghz,bench_one_vc_flits_per_cycle,0.625
switch_tile_1ghz,bench_two_vc_flits_per_cycle,1
switch_tile_1ghz,cell_area_um2,6965.41
switch_tile_1ghz,core_area_um2,17802.5
switch_tile_1ghz,die_area_um2,19160.2
switch_tile_1ghz,excepted_endpoints,0
switch_tile_1ghz,exceptions,2
switch_tile_1ghz,hold_slack_ns,0.008117
switch_tile_1ghz,period_ns,1
switch_tile_1ghz,power_mw,56.4993
switch_tile_1ghz,setup_slack_ns,0.00015
switch_tile_1ghz,synth_cells,38980
switch_tile_1ghz,timed_endpoints,35794
switch_tile_1ghz,wire_length_um,494187
switch_tile_compact,bench_cycles,2643
switch_tile_compact,bench_flits_per_cycle,5.11
switch_tile_compact,bench_latency_cycles,5
switch_tile_compact,bench_one_vc_flits_per_cycle,0.625
switch_tile_compact,bench_two_vc_flits_per_cycle,1
switch_tile_compact,cell_area_um2,7096.9
switch_tile_compact,core_area_um2,14964.4
switch_tile_compact,die_area_um2,16250.3
switch_tile_compact,excepted_endpoints,0
switch_tile_compact,exceptions,2
switch_tile_compact,hold_slack_ns,0.010202
switch_tile_compact,period_ns,1.111
switch_tile_compact,power_mw,51.3153
switch_tile_compact,setup_slack_ns,0.039349
switch_tile_compact,synth_cells,38575
switch_tile_compact,timed_endpoints,35764
switch_tile_compact,wire_length_um,502705
