name,figure,value
inr_slice,bench_contributions_per_cycle,2
inr_slice,bench_response_latency,12
inr_slice,bench_result_latency,15
inr_slice,bench_slice_contributions_per_cycle,1
inr_slice,bench_slot_stream_contributions_per_cycle,0.5
inr_slice,cell_area_um2,5972.68
inr_slice,core_area_um2,11106
inr_slice,die_area_um2,11568.4
inr_slice,excepted_endpoints,8128
inr_slice,exceptions,6
inr_slice,hold_slack_ns,0.010937
inr_slice,multicycles,7
inr_slice,period_ns,0.833
inr_slice,power_mw,17.3638
inr_slice,setup_slack_ns,0.019413
inr_slice,synth_cells,36431
inr_slice,timed_endpoints,28064
inr_slice,wire_length_um,248525
inr_top,bench_contributions_per_cycle,2
inr_top,bench_response_latency,12
inr_top,bench_result_latency,15
inr_top,bench_slice_contributions_per_cycle,1
inr_top,bench_slot_stream_contributions_per_cycle,0.5
inr_top,cell_area_um2,12207.3
inr_top,core_area_um2,154914
inr_top,die_area_um2,156751
inr_top,hold_slack_ns,0.010139
inr_top,period_ns,0.833
inr_top,power_mw,208.783
inr_top,setup_slack_ns,0.021334
inr_top,synth_cells,65703
inr_top,wire_length_um,1.59995e+06
