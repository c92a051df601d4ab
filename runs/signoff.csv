name,figure,value
pia_tile,bench_pairs_per_kcycle,4000
pia_tile,cell_area_um2,5690.88
pia_tile,core_area_um2,8929.96
pia_tile,die_area_um2,9121.71
pia_tile,excepted_endpoints,0
pia_tile,exceptions,2
pia_tile,hold_slack_ns,0.007845
pia_tile,period_ns,0.8888
pia_tile,power_mw,13.3808
pia_tile,setup_slack_ns,0.008561
pia_tile,synth_cells,40452
pia_tile,timed_endpoints,20404
pia_tile,wire_length_um,209267
pia_top,bench_pairs_per_kcycle,4000
pia_top,cell_area_um2,6608.69
pia_top,core_area_um2,168279
pia_top,die_area_um2,169488
pia_top,excepted_endpoints,0
pia_top,exceptions,2
pia_top,hold_slack_ns,0.005492
pia_top,period_ns,0.8888
pia_top,power_mw,181.875
pia_top,setup_slack_ns,0.007286
pia_top,synth_cells,39631
pia_top,timed_endpoints,37680
pia_top,wire_length_um,477089
