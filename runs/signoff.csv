name,figure,value
kalonji_occ,bench_block_cycles,64
kalonji_occ,bench_latency_max_cycles,13
kalonji_occ,bench_latency_min_cycles,13
kalonji_occ,blocks_per_us,16.5695
kalonji_occ,cell_area_um2,5958.74
kalonji_occ,core_area_um2,31875.5
kalonji_occ,die_area_um2,33458.5
kalonji_occ,excepted_endpoints,4
kalonji_occ,exceptions,6
kalonji_occ,hold_slack_ns,0.00861
kalonji_occ,latency_spread_cycles,0
kalonji_occ,max_delays_ns,10.943
kalonji_occ,period_ns,0.943
kalonji_occ,power_mw,70.5683
kalonji_occ,setup_slack_ns,0.064148
kalonji_occ,synth_cells,28105
kalonji_occ,timed_endpoints,41585
kalonji_occ,wire_length_um,269345
kalonji_occ-dg,bench_block_cycles,64
kalonji_occ-dg,bench_latency_max_cycles,13
kalonji_occ-dg,bench_latency_min_cycles,13
kalonji_occ-dg,blocks_per_us,16.5695
kalonji_occ-dg,cell_area_um2,5794.14
kalonji_occ-dg,cell_power_mw,12.2079
kalonji_occ-dg,core_area_um2,31875.5
kalonji_occ-dg,die_area_um2,33458.5
kalonji_occ-dg,excepted_endpoints,4
kalonji_occ-dg,exceptions,6
kalonji_occ-dg,hold_slack_ns,0.006704
kalonji_occ-dg,latency_spread_cycles,0
kalonji_occ-dg,max_delays_ns,10.943
kalonji_occ-dg,period_ns,0.943
kalonji_occ-dg,power_mw,69.2717
kalonji_occ-dg,setup_slack_ns,0.036708
kalonji_occ-dg,synth_cells,28356
kalonji_occ-dg,timed_endpoints,41605
kalonji_occ-dg,wire_length_um,259440
kalonji_occ-dg-gated,bench_block_cycles,64
kalonji_occ-dg-gated,bench_latency_max_cycles,13
kalonji_occ-dg-gated,bench_latency_min_cycles,13
kalonji_occ-dg-gated,blocks_per_us,16.5695
kalonji_occ-dg-gated,cell_area_um2,5849.03
kalonji_occ-dg-gated,cell_power_mw,12.2196
kalonji_occ-dg-gated,core_area_um2,31875.5
kalonji_occ-dg-gated,die_area_um2,33458.5
kalonji_occ-dg-gated,excepted_endpoints,4
kalonji_occ-dg-gated,exceptions,6
kalonji_occ-dg-gated,hold_slack_ns,0.009011
kalonji_occ-dg-gated,latency_spread_cycles,0
kalonji_occ-dg-gated,max_delays_ns,10.943
kalonji_occ-dg-gated,period_ns,0.943
kalonji_occ-dg-gated,power_mw,55.4131
kalonji_occ-dg-gated,setup_slack_ns,0.036418
kalonji_occ-dg-gated,synth_cells,28424
kalonji_occ-dg-gated,timed_endpoints,41611
kalonji_occ-dg-gated,wire_length_um,261653
kalonji_occ-east,bench_block_cycles,64
kalonji_occ-east,bench_latency_max_cycles,13
kalonji_occ-east,bench_latency_min_cycles,13
kalonji_occ-east,blocks_per_us,16.5695
kalonji_occ-east,cell_area_um2,5706.87
kalonji_occ-east,cell_power_mw,12.3117
kalonji_occ-east,core_area_um2,31867.4
kalonji_occ-east,die_area_um2,33450.2
kalonji_occ-east,excepted_endpoints,4
kalonji_occ-east,exceptions,6
kalonji_occ-east,hold_slack_ns,0.010801
kalonji_occ-east,latency_spread_cycles,0
kalonji_occ-east,max_delays_ns,10.943
kalonji_occ-east,period_ns,0.943
kalonji_occ-east,power_mw,69.4118
kalonji_occ-east,setup_slack_ns,0.035867
kalonji_occ-east,synth_cells,28356
kalonji_occ-east,timed_endpoints,41605
kalonji_occ-east,wire_length_um,270935
kalonji_occ-eco,bench_block_cycles,64
kalonji_occ-eco,bench_latency_max_cycles,13
kalonji_occ-eco,bench_latency_min_cycles,13
kalonji_occ-eco,blocks_per_us,16.5695
kalonji_occ-eco,cell_area_um2,5962.75
kalonji_occ-eco,core_area_um2,31875.5
kalonji_occ-eco,die_area_um2,33458.5
kalonji_occ-eco,excepted_endpoints,4
kalonji_occ-eco,exceptions,6
kalonji_occ-eco,hold_slack_ns,0.00861
kalonji_occ-eco,latency_spread_cycles,0
kalonji_occ-eco,max_delays_ns,10.943
kalonji_occ-eco,period_ns,0.943
kalonji_occ-eco,power_mw,70.5709
kalonji_occ-eco,setup_slack_ns,0.064148
kalonji_occ-eco,synth_cells,28082
kalonji_occ-eco,timed_endpoints,41585
kalonji_occ-eco,wire_length_um,269723
kalonji_occ-gated,bench_block_cycles,64
kalonji_occ-gated,bench_latency_max_cycles,13
kalonji_occ-gated,bench_latency_min_cycles,13
kalonji_occ-gated,bench_straddle_block_cycles,64
kalonji_occ-gated,bench_straddle_fill_beats_per_cycle,1
kalonji_occ-gated,blocks_per_us,16.5695
kalonji_occ-gated,cell_area_um2,5857.46
kalonji_occ-gated,cell_power_mw,12.2177
kalonji_occ-gated,core_area_um2,31875.5
kalonji_occ-gated,die_area_um2,33458.5
kalonji_occ-gated,excepted_endpoints,4
kalonji_occ-gated,exceptions,6
kalonji_occ-gated,hold_slack_ns,0.009532
kalonji_occ-gated,latency_spread_cycles,0
kalonji_occ-gated,max_delays_ns,10.943
kalonji_occ-gated,period_ns,0.943
kalonji_occ-gated,power_mw,66.7119
kalonji_occ-gated,setup_slack_ns,0.039672
kalonji_occ-gated,straddle_blocks_per_us,16.5695
kalonji_occ-gated,straddle_fill_blocks_per_us,16.5695
kalonji_occ-gated,synth_cells,28958
kalonji_occ-gated,timed_endpoints,42129
kalonji_occ-gated,wire_length_um,241214
kalonji_occ-lp,bench_block_cycles,64
kalonji_occ-lp,bench_latency_max_cycles,13
kalonji_occ-lp,bench_latency_min_cycles,13
kalonji_occ-lp,blocks_per_us,16.5695
kalonji_occ-lp,cell_area_um2,5732.61
kalonji_occ-lp,cell_power_mw,12.7398
kalonji_occ-lp,core_area_um2,31875.5
kalonji_occ-lp,die_area_um2,33458.5
kalonji_occ-lp,excepted_endpoints,4
kalonji_occ-lp,exceptions,6
kalonji_occ-lp,hold_slack_ns,0.00527
kalonji_occ-lp,latency_spread_cycles,0
kalonji_occ-lp,max_delays_ns,10.943
kalonji_occ-lp,period_ns,0.943
kalonji_occ-lp,power_mw,69.8048
kalonji_occ-lp,setup_slack_ns,0.038
kalonji_occ-lp,synth_cells,28082
kalonji_occ-lp,timed_endpoints,41525
kalonji_occ-lp,wire_length_um,268548
kalonji_occ-m256,bench_block_cycles,64
kalonji_occ-m256,bench_latency_max_cycles,13
kalonji_occ-m256,bench_latency_min_cycles,13
kalonji_occ-m256,bench_straddle_block_cycles,64
kalonji_occ-m256,bench_straddle_fill_beats_per_cycle,1
kalonji_occ-m256,blocks_per_us,16.5695
kalonji_occ-m256,cell_area_um2,5804.12
kalonji_occ-m256,cell_power_mw,12.155
kalonji_occ-m256,core_area_um2,31875.5
kalonji_occ-m256,die_area_um2,33458.5
kalonji_occ-m256,excepted_endpoints,4
kalonji_occ-m256,exceptions,6
kalonji_occ-m256,hold_slack_ns,0.010678
kalonji_occ-m256,latency_spread_cycles,0
kalonji_occ-m256,max_delays_ns,10.943
kalonji_occ-m256,period_ns,0.943
kalonji_occ-m256,power_mw,73.7162
kalonji_occ-m256,setup_slack_ns,0.030817
kalonji_occ-m256,straddle_blocks_per_us,16.5695
kalonji_occ-m256,straddle_fill_blocks_per_us,16.5695
kalonji_occ-m256,synth_cells,28809
kalonji_occ-m256,timed_endpoints,42067
kalonji_occ-m256,wire_length_um,239799
kalonji_occ-mo,bench_block_cycles,64
kalonji_occ-mo,bench_latency_max_cycles,13
kalonji_occ-mo,bench_latency_min_cycles,13
kalonji_occ-mo,blocks_per_us,16.5695
kalonji_occ-mo,cell_area_um2,5732.61
kalonji_occ-mo,core_area_um2,31875.5
kalonji_occ-mo,die_area_um2,33458.5
kalonji_occ-mo,excepted_endpoints,4
kalonji_occ-mo,exceptions,6
kalonji_occ-mo,hold_slack_ns,0.005321
kalonji_occ-mo,latency_spread_cycles,0
kalonji_occ-mo,max_delays_ns,10.943
kalonji_occ-mo,period_ns,0.943
kalonji_occ-mo,power_mw,69.8063
kalonji_occ-mo,setup_slack_ns,0.038
kalonji_occ-mo,synth_cells,28220
kalonji_occ-mo,timed_endpoints,41527
kalonji_occ-mo,wire_length_um,268945
kalonji_occ-sg,bench_block_cycles,64
kalonji_occ-sg,bench_latency_max_cycles,13
kalonji_occ-sg,bench_latency_min_cycles,13
kalonji_occ-sg,blocks_per_us,19.5312
kalonji_occ-sg,cell_area_um2,5986.8
kalonji_occ-sg,cell_power_mw,14.982
kalonji_occ-sg,core_area_um2,31875.5
kalonji_occ-sg,die_area_um2,33458.5
kalonji_occ-sg,excepted_endpoints,4
kalonji_occ-sg,exceptions,6
kalonji_occ-sg,hold_slack_ns,0.009992
kalonji_occ-sg,latency_spread_cycles,0
kalonji_occ-sg,max_delays_ns,10.8
kalonji_occ-sg,period_ns,0.8
kalonji_occ-sg,power_mw,82.6661
kalonji_occ-sg,setup_slack_ns,0.025116
kalonji_occ-sg,synth_cells,29791
kalonji_occ-sg,timed_endpoints,41433
kalonji_occ-sg,wire_length_um,266466
