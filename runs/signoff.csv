name,figure,value
cdeq_tile,bench_samples_per_cycle,1
cdeq_tile,cell_area_um2,3942.14
cdeq_tile,core_area_um2,6335.21
cdeq_tile,die_area_um2,6830.82
cdeq_tile,excepted_endpoints,0
cdeq_tile,exceptions,2
cdeq_tile,hold_slack_ns,0.007331
cdeq_tile,period_ns,0.889
cdeq_tile,power_mw,18.4605
cdeq_tile,setup_slack_ns,0.015716
cdeq_tile,synth_cells,26527
cdeq_tile,timed_endpoints,9854
cdeq_tile,wire_length_um,146728
