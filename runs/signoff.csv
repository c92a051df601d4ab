name,figure,value
pia_tile,bench_pairs_per_kcycle,4000
pia_tile,cell_area_um2,5635.93
pia_tile,core_area_um2,8929.96
pia_tile,die_area_um2,9121.71
pia_tile,excepted_endpoints,0
pia_tile,exceptions,2
pia_tile,hold_slack_ns,-0.014056
pia_tile,period_ns,0.8888
pia_tile,power_mw,13.3189
pia_tile,setup_slack_ns,-0.024086
pia_tile,synth_cells,40452
pia_tile,timed_endpoints,20404
pia_tile,wire_length_um,208607
