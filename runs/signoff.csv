name,figure,value
bpu,bench_block_rate,1
bpu,bench_cycles,4404
bpu,cell_area_um2,3398.53
bpu,core_area_um2,91015.7
bpu,die_area_um2,91260
bpu,die_aspect,0.798817
bpu,excepted_endpoints,13327
bpu,exceptions,21
bpu,hold_slack_ns,0.003412
bpu,max_delays_ns,13.75
bpu,period_ns,1.25
bpu,power_mw,596.148
bpu,setup_slack_ns,0.015835
bpu,synth_cells,22437
bpu,timed_endpoints,20778
bpu,wire_length_um,159239
bpu.eco,bench_block_rate,1
bpu.eco,bench_cycles,4404
bpu.eco,cell_area_um2,3398.89
bpu.eco,core_area_um2,91015.7
bpu.eco,die_area_um2,91260
bpu.eco,die_aspect,0.798817
bpu.eco,excepted_endpoints,13327
bpu.eco,exceptions,21
bpu.eco,hold_slack_ns,0.008862
bpu.eco,max_delays_ns,13.75
bpu.eco,period_ns,1.25
bpu.eco,power_mw,596.153
bpu.eco,setup_slack_ns,0.015873
bpu.eco,synth_cells,22437
bpu.eco,timed_endpoints,20778
bpu.eco,wire_length_um,159235
bpu_slice,bench_block_rate,1
bpu_slice,bench_cycles,4404
bpu_slice,cell_area_um2,3066.22
bpu_slice,core_area_um2,16176.8
bpu_slice,die_area_um2,16737.8
bpu_slice,excepted_endpoints,0
bpu_slice,exceptions,3
bpu_slice,hold_slack_ns,0.009646
bpu_slice,period_ns,1.25
bpu_slice,power_mw,143.304
bpu_slice,setup_slack_ns,0.022226
bpu_slice,synth_cells,16699
bpu_slice,timed_endpoints,15090
bpu_slice,wire_length_um,284232
bpu_slice.eco,bench_block_rate,1
bpu_slice.eco,bench_cycles,4404
bpu_slice.eco,cell_area_um2,3066.48
bpu_slice.eco,core_area_um2,16176.8
bpu_slice.eco,die_area_um2,16737.8
bpu_slice.eco,excepted_endpoints,0
bpu_slice.eco,exceptions,3
bpu_slice.eco,hold_slack_ns,0.009299
bpu_slice.eco,period_ns,1.25
bpu_slice.eco,power_mw,143.304
bpu_slice.eco,setup_slack_ns,0.018293
bpu_slice.eco,synth_cells,16803
bpu_slice.eco,timed_endpoints,15090
bpu_slice.eco,wire_length_um,285364
