name,figure,value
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
