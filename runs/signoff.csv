name,figure,value
sova_dec,bench_cycles_per_bit,4
sova_dec,bench_latency_cycles,1030
sova_dec,bench_latency_steps,257
sova_dec,bench_npair,2
sova_dec,cell_area_um2,6401.84
sova_dec,core_area_um2,20948.4
sova_dec,cycles_per_bit_to_target,1
sova_dec,die_area_um2,21616.3
sova_dec,excepted_endpoints,640
sova_dec,exceptions,9
sova_dec,hold_slack_ns,0.01307
sova_dec,latency_cycles_to_target,0.804688
sova_dec,latency_spread_steps,0
sova_dec,max_delays_ns,11.25
sova_dec,period_ns,1.25
sova_dec,power_mw,43.0692
sova_dec,setup_slack_ns,0.128979
sova_dec,synth_cells,41175
sova_dec,timed_endpoints,31348
sova_dec,wire_length_um,212735
