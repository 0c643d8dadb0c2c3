name,figure,value
kenitra_bvh,bench_job_cycles,4361
kenitra_bvh,bench_mbist_cycles,2568
kenitra_bvh,bench_split_cycles,32
kenitra_bvh,cell_area_um2,13360.1
kenitra_bvh,core_area_um2,47439.8
kenitra_bvh,die_area_um2,49380.7
kenitra_bvh,excepted_endpoints,0
kenitra_bvh,exceptions,3
kenitra_bvh,hold_slack_ns,0.004361
kenitra_bvh,period_ns,0.943
kenitra_bvh,power_mw,130.999
kenitra_bvh,setup_slack_ns,0.056108
kenitra_bvh,synth_cells,63687
kenitra_bvh,timed_endpoints,143226
kenitra_bvh,wire_length_um,674651
