name,figure,value
voq_classifier,bench_cycles,7396
voq_classifier,bench_starts_per_cycle,3.9942
voq_classifier,bench_steady_end_ns,7725
voq_classifier,bench_steady_start_ns,4693.8
voq_classifier,cell_area_um2,3180.58
voq_classifier,core_area_um2,11307.5
voq_classifier,die_area_um2,11526.3
voq_classifier,excepted_endpoints,2
voq_classifier,exceptions,6
voq_classifier,hold_slack_ns,0.000208
voq_classifier,max_delays_ns,1.25
voq_classifier,period_ns,1.25
voq_classifier,power_mw,28.5069
voq_classifier,setup_slack_ns,0.014876
voq_classifier,synth_cells,13648
voq_classifier,timed_endpoints,23010
voq_classifier,wire_length_um,267399
voq_classifier_b1,bench_cycles,7124
voq_classifier_b1,bench_starts_per_cycle,3.9898
voq_classifier_b1,bench_steady_end_ns,7380
voq_classifier_b1,bench_steady_start_ns,4693.8
voq_classifier_b1,cell_area_um2,3180.58
voq_classifier_b1,core_area_um2,11307.5
voq_classifier_b1,die_area_um2,11526.3
voq_classifier_b1,excepted_endpoints,2
voq_classifier_b1,exceptions,6
voq_classifier_b1,hold_slack_ns,0.000263
voq_classifier_b1,max_delays_ns,1.25
voq_classifier_b1,period_ns,1.25
voq_classifier_b1,power_mw,28.093
voq_classifier_b1,setup_slack_ns,0.01462
voq_classifier_b1,synth_cells,13689
voq_classifier_b1,timed_endpoints,23012
voq_classifier_b1,wire_length_um,268448
voq_slice,bench_cycles,7396
voq_slice,bench_starts_per_cycle,3.9942
voq_slice,bench_steady_end_ns,7725
voq_slice,bench_steady_start_ns,4693.8
voq_slice,cell_area_um2,5395.68
voq_slice,core_area_um2,14660.4
voq_slice,die_area_um2,14900.2
voq_slice,excepted_endpoints,3
voq_slice,exceptions,6
voq_slice,hold_slack_ns,0.010912
voq_slice,max_delays_ns,1.25
voq_slice,period_ns,1.25
voq_slice,power_mw,61.7175
voq_slice,setup_slack_ns,0.003899
voq_slice,synth_cells,33319
voq_slice,timed_endpoints,22646
voq_slice,wire_length_um,371616
voq_slice_b1,bench_cycles,7124
voq_slice_b1,bench_starts_per_cycle,3.9898
voq_slice_b1,bench_steady_end_ns,7380
voq_slice_b1,bench_steady_start_ns,4693.8
voq_slice_b1,cell_area_um2,5395.68
voq_slice_b1,core_area_um2,14660.4
voq_slice_b1,die_area_um2,14900.2
voq_slice_b1,excepted_endpoints,3
voq_slice_b1,exceptions,6
voq_slice_b1,hold_slack_ns,0.010912
voq_slice_b1,max_delays_ns,1.25
voq_slice_b1,period_ns,1.25
voq_slice_b1,power_mw,61.7092
voq_slice_b1,setup_slack_ns,0.003899
voq_slice_b1,synth_cells,33690
voq_slice_b1,timed_endpoints,22646
voq_slice_b1,wire_length_um,371639
voq_writer,bench_cycles,7396
voq_writer,bench_starts_per_cycle,3.9942
voq_writer,bench_steady_end_ns,7725
voq_writer,bench_steady_start_ns,4693.8
voq_writer,cell_area_um2,2561.39
voq_writer,core_area_um2,92917.8
voq_writer,die_area_um2,94380.4
voq_writer,excepted_endpoints,348
voq_writer,exceptions,14
voq_writer,hold_slack_ns,0.002513
voq_writer,max_delays_ns,1.25
voq_writer,period_ns,1.25
voq_writer,power_mw,284.757
voq_writer,setup_slack_ns,0.053892
voq_writer,synth_cells,10959
voq_writer,timed_endpoints,17028
voq_writer,wire_length_um,391842
voq_writer_b1,bench_cycles,7244
voq_writer_b1,bench_starts_per_cycle,3.9943
voq_writer_b1,bench_steady_end_ns,7535
voq_writer_b1,bench_steady_start_ns,4693.8
voq_writer_b1,cell_area_um2,2408.97
voq_writer_b1,core_area_um2,95104.1
voq_writer_b1,die_area_um2,96579
voq_writer_b1,excepted_endpoints,348
voq_writer_b1,exceptions,14
voq_writer_b1,hold_slack_ns,0.001547
voq_writer_b1,max_delays_ns,1.25
voq_writer_b1,period_ns,1.25
voq_writer_b1,power_mw,257.635
voq_writer_b1,setup_slack_ns,0.008087
voq_writer_b1,synth_cells,10959
voq_writer_b1,timed_endpoints,16932
voq_writer_b1,wire_length_um,397204
