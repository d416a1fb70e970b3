name,figure,value
vmem,bench_dma_words_per_cycle,0.834
vmem,bench_load_latency_cycles,5
vmem,bench_steal_bubbles,45
vmem,bench_steal_off_dma_writes,0
vmem,bench_vector_bits_per_cycle,384
vmem,bench_workload_end_ns,33121
vmem,bench_workload_start_ns,5735
vmem,cell_area_um2,696779
vmem,core_area_um2,4.44043e+06
vmem,die_area_um2,4.71475e+06
vmem,excepted_endpoints,3530
vmem,exceptions,14
vmem,hold_slack_ns,0.066764
vmem,max_delays_ns,48.333
vmem,period_ns,8.333
vmem,power_mw,61.9106
vmem,setup_slack_ns,0.694035
vmem,synth_cells,29236
vmem,timed_endpoints,25770
vmem,wire_length_um,5.62208e+06
vmem_eco,bench_dma_words_per_cycle,0.834
vmem_eco,bench_load_latency_cycles,5
vmem_eco,bench_steal_bubbles,45
vmem_eco,bench_steal_off_dma_writes,0
vmem_eco,bench_vector_bits_per_cycle,384
vmem_eco,bench_workload_end_ns,33121
vmem_eco,bench_workload_start_ns,5735
vmem_eco,cell_area_um2,687482
vmem_eco,core_area_um2,4.44043e+06
vmem_eco,die_area_um2,4.71475e+06
vmem_eco,excepted_endpoints,3474
vmem_eco,exceptions,14
vmem_eco,hold_slack_ns,0.064016
vmem_eco,max_delays_ns,48.333
vmem_eco,period_ns,8.333
vmem_eco,power_mw,83.394
vmem_eco,setup_slack_ns,0.406859
vmem_eco,synth_cells,30439
vmem_eco,timed_endpoints,29395
vmem_eco,wire_length_um,5.42842e+06
