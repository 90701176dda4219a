name,figure,value
vlu,bench_lanes,8
vlu,bench_page_bursts_per_cycle,1
vlu,bench_unit_stride_elements_per_cycle,7.6123
vlu,cell_area_um2,11074.5
vlu,core_area_um2,31158.5
vlu,die_area_um2,32733.8
vlu,excepted_endpoints,50216
vlu,exceptions,21
vlu,hold_slack_ns,0.008709
vlu,max_delays_ns,13.676
vlu,page_bursts_per_cycle,1
vlu,period_ns,1.176
vlu,power_mw,107.12
vlu,setup_slack_ns,0.064444
vlu,synth_cells,64131
vlu,timed_endpoints,66024
vlu,unit_stride_elements_per_lane_cycle,0.951538
vlu,wire_length_um,578449
vlu_950,bench_lanes,8
vlu_950,bench_page_bursts_per_cycle,1
vlu_950,bench_unit_stride_elements_per_cycle,7.6123
vlu_950,cell_area_um2,11081
vlu_950,core_area_um2,31158.5
vlu_950,die_area_um2,32733.8
vlu_950,excepted_endpoints,50216
vlu_950,exceptions,21
vlu_950,hold_slack_ns,0.007015
vlu_950,max_delays_ns,13.552
vlu_950,page_bursts_per_cycle,1
vlu_950,period_ns,1.052
vlu_950,power_mw,119.775
vlu_950,setup_slack_ns,0.048501
vlu_950,synth_cells,64849
vlu_950,timed_endpoints,66026
vlu_950,unit_stride_elements_per_lane_cycle,0.951538
vlu_950,wire_length_um,601795
vlu_compact,bench_lanes,8
vlu_compact,bench_page_bursts_per_cycle,1
vlu_compact,bench_unit_stride_elements_per_cycle,7.6123
vlu_compact,cell_area_um2,11101.6
vlu_compact,core_area_um2,23138.5
vlu_compact,die_area_um2,24498.5
vlu_compact,excepted_endpoints,50216
vlu_compact,exceptions,21
vlu_compact,hold_slack_ns,0.00811
vlu_compact,max_delays_ns,13.676
vlu_compact,page_bursts_per_cycle,1
vlu_compact,period_ns,1.176
vlu_compact,power_mw,107.139
vlu_compact,setup_slack_ns,0.041808
vlu_compact,synth_cells,64499
vlu_compact,timed_endpoints,66026
vlu_compact,unit_stride_elements_per_lane_cycle,0.951538
vlu_compact,wire_length_um,592883
vlu_lp,bench_lanes,8
vlu_lp,bench_page_bursts_per_cycle,1
vlu_lp,bench_unit_stride_elements_per_cycle,7.6123
vlu_lp,cell_area_um2,11271.7
vlu_lp,core_area_um2,31158.5
vlu_lp,die_area_um2,32733.8
vlu_lp,excepted_endpoints,50312
vlu_lp,exceptions,21
vlu_lp,hold_slack_ns,0.006904
vlu_lp,max_delays_ns,13.676
vlu_lp,page_bursts_per_cycle,1
vlu_lp,period_ns,1.176
vlu_lp,power_mw,62.4488
vlu_lp,setup_slack_ns,0.054837
vlu_lp,synth_cells,65015
vlu_lp,timed_endpoints,66098
vlu_lp,unit_stride_elements_per_lane_cycle,0.951538
vlu_lp,wire_length_um,607960
vlu_respin,bench_lanes,8
vlu_respin,bench_page_bursts_per_cycle,1
vlu_respin,bench_unit_stride_elements_per_cycle,7.6123
vlu_respin,cell_area_um2,11074.5
vlu_respin,core_area_um2,31158.5
vlu_respin,die_area_um2,32733.8
vlu_respin,excepted_endpoints,50216
vlu_respin,exceptions,21
vlu_respin,hold_slack_ns,0.008709
vlu_respin,max_delays_ns,13.676
vlu_respin,page_bursts_per_cycle,1
vlu_respin,period_ns,1.176
vlu_respin,power_mw,107.12
vlu_respin,setup_slack_ns,0.061264
vlu_respin,synth_cells,65025
vlu_respin,timed_endpoints,66026
vlu_respin,unit_stride_elements_per_lane_cycle,0.951538
vlu_respin,wire_length_um,578987
