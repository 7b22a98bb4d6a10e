name,figure,value
pdaf_top,bench_band_cycles,1096
pdaf_top,bench_band_cycles_118mhz,1096
pdaf_top,bench_band_latency_cycles,2410
pdaf_top,bench_band_latency_cycles_118mhz,2410
pdaf_top,bench_row_cycles,1029
pdaf_top,bench_row_cycles_118mhz,1029
pdaf_top,cell_area_um2,694612
pdaf_top,core_area_um2,3.44943e+06
pdaf_top,die_area_um2,3.53584e+06
pdaf_top,excepted_endpoints,22808
pdaf_top,exceptions,43
pdaf_top,hold_slack_ns,0.091305
pdaf_top,max_delays_ns,7.5
pdaf_top,period_ns,8
pdaf_top,power_mw,14.5279
pdaf_top,setup_slack_ns,0.215953
pdaf_top,synth_cells,40251
pdaf_top,timed_endpoints,51127
pdaf_top,wire_length_um,2.29093e+06
pdaf_top_saturate,bench_band_cycles,1096
pdaf_top_saturate,bench_band_latency_cycles,2410
pdaf_top_saturate,bench_row_cycles,1029
pdaf_top_saturate,cell_area_um2,689975
pdaf_top_saturate,core_area_um2,3.44943e+06
pdaf_top_saturate,die_area_um2,3.53584e+06
pdaf_top_saturate,excepted_endpoints,22606
pdaf_top_saturate,exceptions,43
pdaf_top_saturate,hold_slack_ns,0.05583
pdaf_top_saturate,max_delays_ns,8
pdaf_top_saturate,period_ns,8.474
pdaf_top_saturate,power_mw,20.5357
pdaf_top_saturate,setup_slack_ns,0.307582
pdaf_top_saturate,synth_cells,39870
pdaf_top_saturate,timed_endpoints,50893
pdaf_top_saturate,wire_length_um,2.18328e+06
