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
kenitra_bvh_1g2,bench_job_cycles,4361
kenitra_bvh_1g2,bench_mbist_cycles,2568
kenitra_bvh_1g2,bench_split_cycles,32
kenitra_bvh_1g2,cell_area_um2,13446.2
kenitra_bvh_1g2,core_area_um2,47439.8
kenitra_bvh_1g2,die_area_um2,49380.7
kenitra_bvh_1g2,excepted_endpoints,0
kenitra_bvh_1g2,exceptions,3
kenitra_bvh_1g2,hold_slack_ns,0.008294
kenitra_bvh_1g2,period_ns,0.833
kenitra_bvh_1g2,power_mw,147.651
kenitra_bvh_1g2,setup_slack_ns,0.040225
kenitra_bvh_1g2,synth_cells,64599
kenitra_bvh_1g2,timed_endpoints,143226
kenitra_bvh_1g2,wire_length_um,680244
kenitra_bvh_1g2_counts,bench_job_cycles,4361
kenitra_bvh_1g2_counts,bench_mbist_cycles,2568
kenitra_bvh_1g2_counts,bench_split_cycles,32
kenitra_bvh_1g2_counts,cell_area_um2,13516.5
kenitra_bvh_1g2_counts,core_area_um2,47439.8
kenitra_bvh_1g2_counts,die_area_um2,49380.7
kenitra_bvh_1g2_counts,excepted_endpoints,0
kenitra_bvh_1g2_counts,exceptions,3
kenitra_bvh_1g2_counts,hold_slack_ns,0.008313
kenitra_bvh_1g2_counts,period_ns,0.833
kenitra_bvh_1g2_counts,power_mw,147.796
kenitra_bvh_1g2_counts,setup_slack_ns,0.040225
kenitra_bvh_1g2_counts,synth_cells,65270
kenitra_bvh_1g2_counts,timed_endpoints,144060
kenitra_bvh_1g2_counts,wire_length_um,691211
kenitra_bvh_compact,bench_job_cycles,4361
kenitra_bvh_compact,bench_mbist_cycles,2568
kenitra_bvh_compact,bench_split_cycles,32
kenitra_bvh_compact,cell_area_um2,12855.4
kenitra_bvh_compact,core_area_um2,35991.7
kenitra_bvh_compact,die_area_um2,39366
kenitra_bvh_compact,excepted_endpoints,0
kenitra_bvh_compact,exceptions,3
kenitra_bvh_compact,hold_slack_ns,0.014506
kenitra_bvh_compact,period_ns,0.943
kenitra_bvh_compact,power_mw,130.73
kenitra_bvh_compact,setup_slack_ns,0.07057
kenitra_bvh_compact,synth_cells,63687
kenitra_bvh_compact,timed_endpoints,143226
kenitra_bvh_compact,wire_length_um,676837
kenitra_bvh_counts,bench_job_cycles,4361
kenitra_bvh_counts,bench_mbist_cycles,2568
kenitra_bvh_counts,bench_split_cycles,32
kenitra_bvh_counts,cell_area_um2,13430.1
kenitra_bvh_counts,core_area_um2,47439.8
kenitra_bvh_counts,die_area_um2,49380.7
kenitra_bvh_counts,excepted_endpoints,0
kenitra_bvh_counts,exceptions,3
kenitra_bvh_counts,hold_slack_ns,0.004361
kenitra_bvh_counts,period_ns,0.943
kenitra_bvh_counts,power_mw,131.123
kenitra_bvh_counts,setup_slack_ns,0.056332
kenitra_bvh_counts,synth_cells,64330
kenitra_bvh_counts,timed_endpoints,144060
kenitra_bvh_counts,wire_length_um,685238
kenitra_bvh_lp,bench_job_cycles,4361
kenitra_bvh_lp,bench_mbist_cycles,2568
kenitra_bvh_lp,bench_split_cycles,32
kenitra_bvh_lp,cell_area_um2,12814.7
kenitra_bvh_lp,core_area_um2,35991.7
kenitra_bvh_lp,die_area_um2,39366
kenitra_bvh_lp,excepted_endpoints,0
kenitra_bvh_lp,exceptions,3
kenitra_bvh_lp,hold_slack_ns,0.014511
kenitra_bvh_lp,period_ns,0.943
kenitra_bvh_lp,power_mw,77.8452
kenitra_bvh_lp,setup_slack_ns,0.054872
kenitra_bvh_lp,synth_cells,62488
kenitra_bvh_lp,timed_endpoints,143434
kenitra_bvh_lp,wire_length_um,678074
kenitra_bvh_lp_metal,bench_job_cycles,4361
kenitra_bvh_lp_metal,bench_mbist_cycles,2568
kenitra_bvh_lp_metal,bench_split_cycles,32
kenitra_bvh_lp_metal,cell_area_um2,13089.7
kenitra_bvh_lp_metal,core_area_um2,35991.7
kenitra_bvh_lp_metal,die_area_um2,39366
kenitra_bvh_lp_metal,excepted_endpoints,0
kenitra_bvh_lp_metal,exceptions,3
kenitra_bvh_lp_metal,hold_slack_ns,0.013015
kenitra_bvh_lp_metal,period_ns,0.943
kenitra_bvh_lp_metal,power_mw,77.9346
kenitra_bvh_lp_metal,setup_slack_ns,0.063946
kenitra_bvh_lp_metal,synth_cells,62589
kenitra_bvh_lp_metal,timed_endpoints,143434
kenitra_bvh_lp_metal,wire_length_um,676210
kenitra_bvh_lp_spare,bench_job_cycles,4361
kenitra_bvh_lp_spare,bench_mbist_cycles,2568
kenitra_bvh_lp_spare,bench_split_cycles,32
kenitra_bvh_lp_spare,cell_area_um2,13089.7
kenitra_bvh_lp_spare,core_area_um2,35991.7
kenitra_bvh_lp_spare,die_area_um2,39366
kenitra_bvh_lp_spare,excepted_endpoints,0
kenitra_bvh_lp_spare,exceptions,3
kenitra_bvh_lp_spare,hold_slack_ns,0.013015
kenitra_bvh_lp_spare,period_ns,0.943
kenitra_bvh_lp_spare,power_mw,77.9346
kenitra_bvh_lp_spare,setup_slack_ns,0.063946
kenitra_bvh_lp_spare,synth_cells,62546
kenitra_bvh_lp_spare,timed_endpoints,143434
kenitra_bvh_lp_spare,wire_length_um,676155
kenitra_bvh_wide,bench_job_cycles,4361
kenitra_bvh_wide,bench_mbist_cycles,2568
kenitra_bvh_wide,bench_split_cycles,32
kenitra_bvh_wide,cell_area_um2,12839.6
kenitra_bvh_wide,core_area_um2,37635.1
kenitra_bvh_wide,die_area_um2,39366
kenitra_bvh_wide,excepted_endpoints,0
kenitra_bvh_wide,exceptions,3
kenitra_bvh_wide,hold_slack_ns,0.012744
kenitra_bvh_wide,period_ns,0.943
kenitra_bvh_wide,power_mw,66.6196
kenitra_bvh_wide,setup_slack_ns,0.059137
kenitra_bvh_wide,synth_cells,62269
kenitra_bvh_wide,timed_endpoints,142131
kenitra_bvh_wide,wire_length_um,671572
