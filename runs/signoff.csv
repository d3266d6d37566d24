name,figure,value
cdeq_slice,bench_latency_cycles,11
cdeq_slice,bench_samples_per_cycle,16
cdeq_slice,cell_area_um2,5235.44
cdeq_slice,core_area_um2,236421
cdeq_slice,die_area_um2,239213
cdeq_slice,excepted_endpoints,780
cdeq_slice,exceptions,32
cdeq_slice,hold_slack_ns,0.000925
cdeq_slice,max_delays_ns,4
cdeq_slice,period_ns,0.889
cdeq_slice,power_mw,384.544
cdeq_slice,setup_slack_ns,0.036294
cdeq_slice,synth_cells,7128
cdeq_slice,timed_endpoints,34986
cdeq_slice,wire_length_um,2.11075e+06
cdeq_tile,bench_samples_per_cycle,1
cdeq_tile,cell_area_um2,3942.01
cdeq_tile,core_area_um2,6335.21
cdeq_tile,die_area_um2,6830.82
cdeq_tile,excepted_endpoints,0
cdeq_tile,exceptions,2
cdeq_tile,hold_slack_ns,0.006352
cdeq_tile,period_ns,0.889
cdeq_tile,power_mw,18.4963
cdeq_tile,setup_slack_ns,0.011951
cdeq_tile,synth_cells,26527
cdeq_tile,timed_endpoints,9854
cdeq_tile,wire_length_um,147167
