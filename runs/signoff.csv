name,figure,value
msr_top,bench_cycles,129932
msr_top,bench_decode_latency_cycles,921
msr_top,bench_late_copies,0
msr_top,bench_lost_snapshots,0
msr_top,cell_area_um2,1.48997e+06
msr_top,core_area_um2,4.10307e+06
msr_top,die_area_um2,4.19311e+06
msr_top,excepted_endpoints,296
msr_top,exceptions,16
msr_top,hold_slack_ns,0.074488
msr_top,max_delays_ns,10
msr_top,period_ns,10
msr_top,power_mw,23.3072
msr_top,setup_slack_ns,1.68023
msr_top,synth_cells,62462
msr_top,timed_endpoints,60150
msr_top,wire_length_um,4.58215e+06
msr_top-eco,bench_cycles,129932
msr_top-eco,bench_decode_latency_cycles,921
msr_top-eco,bench_late_copies,0
msr_top-eco,bench_lost_snapshots,0
msr_top-eco,cell_area_um2,1.48997e+06
msr_top-eco,core_area_um2,4.10307e+06
msr_top-eco,die_area_um2,4.19311e+06
msr_top-eco,excepted_endpoints,296
msr_top-eco,exceptions,16
msr_top-eco,hold_slack_ns,0.074487
msr_top-eco,max_delays_ns,10
msr_top-eco,period_ns,10
msr_top-eco,power_mw,23.3181
msr_top-eco,setup_slack_ns,1.57294
msr_top-eco,synth_cells,62462
msr_top-eco,timed_endpoints,60150
msr_top-eco,wire_length_um,4.58169e+06
msr_top_g125,bench_cycles,130213
msr_top_g125,bench_decode_latency_cycles,921
msr_top_g125,bench_late_copies,0
msr_top_g125,bench_lost_snapshots,0
msr_top_g125,cell_area_um2,1.49842e+06
msr_top_g125,core_area_um2,4.10307e+06
msr_top_g125,die_area_um2,4.19311e+06
msr_top_g125,excepted_endpoints,296
msr_top_g125,exceptions,16
msr_top_g125,hold_slack_ns,0.081408
msr_top_g125,max_delays_ns,8
msr_top_g125,period_ns,8
msr_top_g125,power_mw,29.1499
msr_top_g125,setup_slack_ns,0.095072
msr_top_g125,synth_cells,62667
msr_top_g125,timed_endpoints,60150
msr_top_g125,wire_length_um,4.5506e+06
msr_top_g125-lp,bench_cycles,130213
msr_top_g125-lp,bench_decode_latency_cycles,921
msr_top_g125-lp,bench_late_copies,0
msr_top_g125-lp,bench_lost_snapshots,0
msr_top_g125-lp,cell_area_um2,1.52364e+06
msr_top_g125-lp,core_area_um2,4.10307e+06
msr_top_g125-lp,die_area_um2,4.19311e+06
msr_top_g125-lp,excepted_endpoints,296
msr_top_g125-lp,exceptions,16
msr_top_g125-lp,hold_slack_ns,0.078383
msr_top_g125-lp,max_delays_ns,8
msr_top_g125-lp,period_ns,8
msr_top_g125-lp,power_mw,20.7389
msr_top_g125-lp,setup_slack_ns,0.118447
msr_top_g125-lp,synth_cells,62475
msr_top_g125-lp,timed_endpoints,60624
msr_top_g125-lp,wire_length_um,4.57751e+06
msr_top_lp,bench_cycles,129932
msr_top_lp,bench_decode_latency_cycles,921
msr_top_lp,bench_late_copies,0
msr_top_lp,bench_lost_snapshots,0
msr_top_lp,cell_area_um2,1.5626e+06
msr_top_lp,core_area_um2,4.10307e+06
msr_top_lp,die_area_um2,4.19311e+06
msr_top_lp,excepted_endpoints,296
msr_top_lp,exceptions,16
msr_top_lp,hold_slack_ns,0.064661
msr_top_lp,max_delays_ns,10
msr_top_lp,period_ns,10
msr_top_lp,power_mw,16.8944
msr_top_lp,setup_slack_ns,1.23571
msr_top_lp,synth_cells,63877
msr_top_lp,timed_endpoints,62315
msr_top_lp,wire_length_um,4.7628e+06
msr_top_lp-eco,bench_cycles,129932
msr_top_lp-eco,bench_decode_latency_cycles,921
msr_top_lp-eco,bench_late_copies,0
msr_top_lp-eco,bench_lost_snapshots,0
msr_top_lp-eco,cell_area_um2,1.53613e+06
msr_top_lp-eco,core_area_um2,4.10307e+06
msr_top_lp-eco,die_area_um2,4.19311e+06
msr_top_lp-eco,excepted_endpoints,296
msr_top_lp-eco,exceptions,16
msr_top_lp-eco,hold_slack_ns,0.075898
msr_top_lp-eco,max_delays_ns,10
msr_top_lp-eco,period_ns,10
msr_top_lp-eco,power_mw,17.4209
msr_top_lp-eco,setup_slack_ns,1.87976
msr_top_lp-eco,synth_cells,62350
msr_top_lp-eco,timed_endpoints,60624
msr_top_lp-eco,wire_length_um,4.67296e+06
