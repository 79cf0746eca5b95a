name,figure,value
heather_aqm,bench_dequeue_latency_cycles,6
heather_aqm,bench_sustained_cycles,8000
heather_aqm,bench_sustained_dequeues,4000
heather_aqm,bench_sustained_end_ns,187747
heather_aqm,bench_sustained_enqueues,4000
heather_aqm,bench_sustained_start_ns,86947
heather_aqm,cell_area_um2,741107
heather_aqm,core_area_um2,3.70961e+06
heather_aqm,cycles_per_dequeue,2
heather_aqm,cycles_per_enqueue,2
heather_aqm,die_area_um2,3.79176e+06
heather_aqm,excepted_endpoints,348
heather_aqm,exceptions,22
heather_aqm,hold_slack_ns,0.089104
heather_aqm,max_delays_ns,12
heather_aqm,period_ns,12.6
heather_aqm,power_mw,153.674
heather_aqm,setup_slack_ns,-0.01837
heather_aqm,synth_cells,38939
heather_aqm,timed_endpoints,52681
heather_aqm,wire_length_um,4.17531e+06
heather_aqm_b,bench_dequeue_latency_cycles,6
heather_aqm_b,bench_sustained_cycles,8000
heather_aqm_b,bench_sustained_dequeues,4000
heather_aqm_b,bench_sustained_end_ns,184861
heather_aqm_b,bench_sustained_enqueues,4000
heather_aqm_b,bench_sustained_start_ns,87197
heather_aqm_b,cell_area_um2,743065
heather_aqm_b,core_area_um2,3.70961e+06
heather_aqm_b,cycles_per_dequeue,2
heather_aqm_b,cycles_per_enqueue,2
heather_aqm_b,die_area_um2,3.79176e+06
heather_aqm_b,eco_touched_pct,0.694779
heather_aqm_b,excepted_endpoints,348
heather_aqm_b,exceptions,22
heather_aqm_b,hold_slack_ns,0.09752
heather_aqm_b,max_delays_ns,12
heather_aqm_b,period_ns,12.207
heather_aqm_b,power_mw,156.392
heather_aqm_b,setup_slack_ns,-0.144608
heather_aqm_b,synth_cells,38939
heather_aqm_b,timed_endpoints,52681
heather_aqm_b,wire_length_um,4.18033e+06
