name,figure,value
tumut_cmd,bench_job_cycles_16x16,707
tumut_cmd,cell_area_um2,13602.8
tumut_cmd,core_area_um2,32118.2
tumut_cmd,die_area_um2,32517.4
tumut_cmd,excepted_endpoints,678
tumut_cmd,exceptions,13
tumut_cmd,hold_slack_ns,0.011559
tumut_cmd,max_delays_ns,5.8827
tumut_cmd,period_ns,1
tumut_cmd,power_mw,65.6906
tumut_cmd,setup_slack_ns,0.025447
tumut_cmd,synth_cells,69030
tumut_cmd,timed_endpoints,64542
tumut_cmd,wire_length_um,571187
tumut_cmd_eco1,bench_job_cycles_16x16,707
tumut_cmd_eco1,cell_area_um2,13603.7
tumut_cmd_eco1,core_area_um2,32118.2
tumut_cmd_eco1,die_area_um2,32517.4
tumut_cmd_eco1,excepted_endpoints,678
tumut_cmd_eco1,exceptions,13
tumut_cmd_eco1,hold_slack_ns,0.011414
tumut_cmd_eco1,max_delays_ns,5.88263
tumut_cmd_eco1,period_ns,1
tumut_cmd_eco1,power_mw,65.6908
tumut_cmd_eco1,setup_slack_ns,0.025427
tumut_cmd_eco1,synth_cells,69271
tumut_cmd_eco1,timed_endpoints,64542
tumut_cmd_eco1,wire_length_um,571431
tumut_cmd_eco2,bench_job_cycles_16x16,707
tumut_cmd_eco2,cell_area_um2,13604.1
tumut_cmd_eco2,core_area_um2,32118.2
tumut_cmd_eco2,die_area_um2,32517.4
tumut_cmd_eco2,excepted_endpoints,678
tumut_cmd_eco2,exceptions,13
tumut_cmd_eco2,hold_slack_ns,0.011074
tumut_cmd_eco2,max_delays_ns,5.88263
tumut_cmd_eco2,period_ns,1
tumut_cmd_eco2,power_mw,65.7138
tumut_cmd_eco2,setup_slack_ns,0.025427
tumut_cmd_eco2,synth_cells,69271
tumut_cmd_eco2,timed_endpoints,64542
tumut_cmd_eco2,wire_length_um,571470
tumut_cmd_eco3,bench_job_cycles_16x16,707
tumut_cmd_eco3,cell_area_um2,13617
tumut_cmd_eco3,core_area_um2,32118.2
tumut_cmd_eco3,die_area_um2,32517.4
tumut_cmd_eco3,excepted_endpoints,678
tumut_cmd_eco3,exceptions,13
tumut_cmd_eco3,hold_slack_ns,0.007123
tumut_cmd_eco3,max_delays_ns,5.88324
tumut_cmd_eco3,period_ns,1
tumut_cmd_eco3,power_mw,49.5765
tumut_cmd_eco3,setup_slack_ns,0.025244
tumut_cmd_eco3,synth_cells,68966
tumut_cmd_eco3,timed_endpoints,63865
tumut_cmd_eco3,wire_length_um,574160
tumut_cmd_lp,bench_job_cycles_16x16,707
tumut_cmd_lp,cell_area_um2,13605.3
tumut_cmd_lp,core_area_um2,32118.2
tumut_cmd_lp,die_area_um2,32517.4
tumut_cmd_lp,excepted_endpoints,678
tumut_cmd_lp,exceptions,13
tumut_cmd_lp,hold_slack_ns,0.007123
tumut_cmd_lp,max_delays_ns,5.88263
tumut_cmd_lp,period_ns,1
tumut_cmd_lp,power_mw,49.5641
tumut_cmd_lp,setup_slack_ns,0.025427
tumut_cmd_lp,synth_cells,69190
tumut_cmd_lp,timed_endpoints,63850
tumut_cmd_lp,wire_length_um,571856
tumut_column,bench_job_cycles_16x16,707
tumut_column,cell_area_um2,0
tumut_column,core_area_um2,130069
tumut_column,die_area_um2,130069
tumut_column,excepted_endpoints,126
tumut_column,exceptions,9
tumut_column,hold_slack_ns,0.02141
tumut_column,max_delays_ns,3.38244
tumut_column,period_ns,1
tumut_column,power_mw,262.762
tumut_column,setup_slack_ns,0.145509
tumut_column,synth_cells,0
tumut_column,timed_endpoints,2678
tumut_column,wire_length_um,183.396
tumut_column_eco1,bench_job_cycles_16x16,707
tumut_column_eco1,cell_area_um2,0
tumut_column_eco1,core_area_um2,130069
tumut_column_eco1,die_area_um2,130069
tumut_column_eco1,excepted_endpoints,126
tumut_column_eco1,exceptions,9
tumut_column_eco1,hold_slack_ns,0.021398
tumut_column_eco1,max_delays_ns,3.38243
tumut_column_eco1,period_ns,1
tumut_column_eco1,power_mw,262.763
tumut_column_eco1,setup_slack_ns,0.094987
tumut_column_eco1,synth_cells,0
tumut_column_eco1,timed_endpoints,2678
tumut_column_eco1,wire_length_um,183.396
tumut_column_eco2,bench_job_cycles_16x16,707
tumut_column_eco2,cell_area_um2,0
tumut_column_eco2,core_area_um2,130069
tumut_column_eco2,die_area_um2,130069
tumut_column_eco2,excepted_endpoints,126
tumut_column_eco2,exceptions,9
tumut_column_eco2,hold_slack_ns,0.021398
tumut_column_eco2,max_delays_ns,3.38243
tumut_column_eco2,period_ns,1
tumut_column_eco2,power_mw,262.855
tumut_column_eco2,setup_slack_ns,0.095166
tumut_column_eco2,synth_cells,0
tumut_column_eco2,timed_endpoints,2678
tumut_column_eco2,wire_length_um,183.396
tumut_column_eco3,bench_job_cycles_16x16,707
tumut_column_eco3,cell_area_um2,0
tumut_column_eco3,core_area_um2,130069
tumut_column_eco3,die_area_um2,130069
tumut_column_eco3,excepted_endpoints,126
tumut_column_eco3,exceptions,9
tumut_column_eco3,hold_slack_ns,0.021333
tumut_column_eco3,max_delays_ns,3.3827
tumut_column_eco3,period_ns,1
tumut_column_eco3,power_mw,198.306
tumut_column_eco3,setup_slack_ns,0.087649
tumut_column_eco3,synth_cells,0
tumut_column_eco3,timed_endpoints,2678
tumut_column_eco3,wire_length_um,183.396
tumut_column_lp,bench_job_cycles_16x16,707
tumut_column_lp,cell_area_um2,0
tumut_column_lp,core_area_um2,130069
tumut_column_lp,die_area_um2,130069
tumut_column_lp,excepted_endpoints,126
tumut_column_lp,exceptions,9
tumut_column_lp,hold_slack_ns,0.021398
tumut_column_lp,max_delays_ns,3.38243
tumut_column_lp,period_ns,1
tumut_column_lp,power_mw,198.257
tumut_column_lp,setup_slack_ns,0.09306
tumut_column_lp,synth_cells,0
tumut_column_lp,timed_endpoints,2678
tumut_column_lp,wire_length_um,183.396
