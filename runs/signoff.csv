name,figure,value
sova_dec,bench_cycles_per_bit,2.4
sova_dec,bench_latency_cycles,619
sova_dec,bench_latency_steps,257
sova_dec,cell_area_um2,7733.77
sova_dec,core_area_um2,22863.8
sova_dec,die_area_um2,23561.3
sova_dec,excepted_endpoints,624
sova_dec,exceptions,9
sova_dec,hold_slack_ns,0.005458
sova_dec,latency_spread_steps,0
sova_dec,max_delays_ns,11.25
sova_dec,period_ns,1.25
sova_dec,power_mw,56.2726
sova_dec,setup_slack_ns,0.173252
sova_dec,synth_cells,55850
sova_dec,timed_endpoints,33412
sova_dec,wire_length_um,240331
