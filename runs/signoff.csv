name,figure,value
lsu-start,bench_cycles,2621
lsu-start,cell_area_um2,3686.39
lsu-start,core_area_um2,8161.65
lsu-start,die_area_um2,8943.3
lsu-start,excepted_endpoints,760
lsu-start,exceptions,6
lsu-start,hold_slack_ns,0.006043
lsu-start,max_delays_ns,0.9
lsu-start,period_ns,1.475
lsu-start,power_mw,19.4673
lsu-start,setup_slack_ns,-0.07795
lsu-start,synth_cells,23277
lsu-start,timed_endpoints,4737
lsu-start,wire_length_um,134594
vecunit,bench_cycles,3419
vecunit,cell_area_um2,6201.18
vecunit,core_area_um2,18268.7
vecunit,die_area_um2,19432.4
vecunit,excepted_endpoints,672
vecunit,exceptions,7
vecunit,hold_slack_ns,0.004297
vecunit,max_delays_ns,0.41
vecunit,period_ns,1.3
vecunit,power_mw,36.9327
vecunit,setup_slack_ns,-0.119833
vecunit,synth_cells,53215
vecunit,timed_endpoints,7652
vecunit,wire_length_um,287258
vecunit-start,bench_cycles,3576
vecunit-start,cell_area_um2,6238.83
vecunit-start,core_area_um2,16392.7
vecunit-start,die_area_um2,17475
vecunit-start,excepted_endpoints,680
vecunit-start,exceptions,7
vecunit-start,hold_slack_ns,0.004404
vecunit-start,max_delays_ns,0.53
vecunit-start,period_ns,1.32
vecunit-start,power_mw,36.0266
vecunit-start,setup_slack_ns,-0.12164
vecunit-start,synth_cells,54070
vecunit-start,timed_endpoints,6844
vecunit-start,wire_length_um,288678
vecunit9-start,bench_cycles,3687
vecunit9-start,cell_area_um2,6898.09
vecunit9-start,core_area_um2,18473.7
vecunit9-start,die_area_um2,19630
vecunit9-start,excepted_endpoints,680
vecunit9-start,exceptions,7
vecunit9-start,hold_slack_ns,0.002631
vecunit9-start,max_delays_ns,0.49
vecunit9-start,period_ns,1.305
vecunit9-start,power_mw,41.5527
vecunit9-start,setup_slack_ns,-0.124434
vecunit9-start,synth_cells,59565
vecunit9-start,timed_endpoints,7522
vecunit9-start,wire_length_um,324296
vecunit_reduced-start,bench_cycles,2767
vecunit_reduced-start,cell_area_um2,823.93
vecunit_reduced-start,core_area_um2,3566.95
vecunit_reduced-start,die_area_um2,4078.87
vecunit_reduced-start,excepted_endpoints,616
vecunit_reduced-start,exceptions,7
vecunit_reduced-start,hold_slack_ns,0.007563
vecunit_reduced-start,max_delays_ns,0.41
vecunit_reduced-start,period_ns,0.71
vecunit_reduced-start,power_mw,12.1871
vecunit_reduced-start,setup_slack_ns,-0.101744
vecunit_reduced-start,synth_cells,5317
vecunit_reduced-start,timed_endpoints,1818
vecunit_reduced-start,wire_length_um,23470.6
