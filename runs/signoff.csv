name,figure,value
scu_tile,bench_codes_per_cycle,15.91
scu_tile,bench_cycles,10144
scu_tile,cell_area_um2,4035.19
scu_tile,core_area_um2,24042.4
scu_tile,die_area_um2,24191.1
scu_tile,excepted_endpoints,20732
scu_tile,exceptions,14
scu_tile,hold_slack_ns,0.004293
scu_tile,max_delays_ns,18.6667
scu_tile,period_ns,0.66667
scu_tile,power_mw,50.7766
scu_tile,setup_slack_ns,0.02354
scu_tile,synth_cells,20400
scu_tile,timed_endpoints,22820
scu_tile,wire_length_um,258983
scu_tile_1g6,bench_codes_per_cycle,15.91
scu_tile_1g6,bench_cycles,10386
scu_tile_1g6,cell_area_um2,4045.54
scu_tile_1g6,core_area_um2,24042.4
scu_tile_1g6,die_area_um2,24191.1
scu_tile_1g6,excepted_endpoints,20728
scu_tile_1g6,exceptions,14
scu_tile_1g6,hold_slack_ns,1e-05
scu_tile_1g6,max_delays_ns,18.625
scu_tile_1g6,period_ns,0.625
scu_tile_1g6,power_mw,54.2057
scu_tile_1g6,setup_slack_ns,0.039529
scu_tile_1g6,synth_cells,20156
scu_tile_1g6,timed_endpoints,22820
scu_tile_1g6,wire_length_um,258546
scu_top,bench_codes_per_cycle,15.91
scu_top,bench_cycles,10144
scu_top,cell_area_um2,4683.9
scu_top,core_area_um2,241623
scu_top,die_area_um2,243957
scu_top,excepted_endpoints,19198
scu_top,exceptions,27
scu_top,hold_slack_ns,0.005809
scu_top,max_delays_ns,21.3333
scu_top,multicycles,3
scu_top,period_ns,0.66667
scu_top,power_mw,451.304
scu_top,setup_slack_ns,0.012769
scu_top,synth_cells,19172
scu_top,timed_endpoints,31940
scu_top,wire_length_um,937270
scu_top_1g6,bench_codes_per_cycle,15.91
scu_top_1g6,bench_cycles,10386
scu_top_1g6,cell_area_um2,4960.74
scu_top_1g6,core_area_um2,241623
scu_top_1g6,die_area_um2,243957
scu_top_1g6,excepted_endpoints,19210
scu_top_1g6,exceptions,29
scu_top_1g6,hold_slack_ns,0.005911
scu_top_1g6,max_delays_ns,21.125
scu_top_1g6,multicycles,3
scu_top_1g6,period_ns,0.625
scu_top_1g6,power_mw,485.089
scu_top_1g6,setup_slack_ns,-0.034263
scu_top_1g6,synth_cells,18567
scu_top_1g6,timed_endpoints,31941
scu_top_1g6,wire_length_um,945085
