name,figure,value
mirandela_pre,bench_egress_gbps,80
mirandela_pre,bench_ingress_gbps,80
mirandela_pre,bench_pdu_beats_per_cycle,1
mirandela_pre,bench_rules_per_cycle,0.9977
mirandela_pre,bench_workload_end_ns,11705.2
mirandela_pre,bench_workload_start_ns,2105.2
mirandela_pre,cell_area_um2,9820.64
mirandela_pre,core_area_um2,30695
mirandela_pre,die_area_um2,32271.5
mirandela_pre,excepted_endpoints,28358
mirandela_pre,exceptions,22
mirandela_pre,hold_slack_ns,0.008232
mirandela_pre,max_delays_ns,42.6
mirandela_pre,period_ns,1
mirandela_pre,power_mw,89.5306
mirandela_pre,setup_slack_ns,0.040361
mirandela_pre,synth_cells,54230
mirandela_pre,timed_endpoints,102961
mirandela_pre,wire_length_um,542557
mirandela_pre_eco1,bench_egress_gbps,80
mirandela_pre_eco1,bench_ingress_gbps,80
mirandela_pre_eco1,bench_pdu_beats_per_cycle,1
mirandela_pre_eco1,bench_rules_per_cycle,0.9977
mirandela_pre_eco1,bench_workload_end_ns,11705.2
mirandela_pre_eco1,bench_workload_start_ns,2105.2
mirandela_pre_eco1,cell_area_um2,9867.48
mirandela_pre_eco1,core_area_um2,30695
mirandela_pre_eco1,die_area_um2,32271.5
mirandela_pre_eco1,excepted_endpoints,28360
mirandela_pre_eco1,exceptions,22
mirandela_pre_eco1,hold_slack_ns,0.008232
mirandela_pre_eco1,max_delays_ns,42.6
mirandela_pre_eco1,period_ns,1
mirandela_pre_eco1,power_mw,89.4659
mirandela_pre_eco1,setup_slack_ns,0.019395
mirandela_pre_eco1,synth_cells,54296
mirandela_pre_eco1,timed_endpoints,102968
mirandela_pre_eco1,wire_length_um,550104
mirandela_pre_eco2,bench_egress_gbps,80
mirandela_pre_eco2,bench_ingress_gbps,80
mirandela_pre_eco2,bench_pdu_beats_per_cycle,1
mirandela_pre_eco2,bench_rules_per_cycle,0.9977
mirandela_pre_eco2,bench_workload_end_ns,11705.2
mirandela_pre_eco2,bench_workload_start_ns,2105.2
mirandela_pre_eco2,cell_area_um2,8878.78
mirandela_pre_eco2,core_area_um2,30695
mirandela_pre_eco2,die_area_um2,32271.5
mirandela_pre_eco2,excepted_endpoints,32260
mirandela_pre_eco2,exceptions,22
mirandela_pre_eco2,hold_slack_ns,0.009432
mirandela_pre_eco2,max_delays_ns,42.6
mirandela_pre_eco2,period_ns,1
mirandela_pre_eco2,power_mw,80.8928
mirandela_pre_eco2,setup_slack_ns,0.066489
mirandela_pre_eco2,synth_cells,37540
mirandela_pre_eco2,timed_endpoints,110945
mirandela_pre_eco2,wire_length_um,465571
mirandela_pre_eco3,bench_egress_gbps,80
mirandela_pre_eco3,bench_ingress_gbps,80
mirandela_pre_eco3,bench_pdu_beats_per_cycle,1
mirandela_pre_eco3,bench_rules_per_cycle,0.9977
mirandela_pre_eco3,bench_workload_end_ns,11705.2
mirandela_pre_eco3,bench_workload_start_ns,2105.2
mirandela_pre_eco3,cell_area_um2,8925.21
mirandela_pre_eco3,core_area_um2,30695
mirandela_pre_eco3,die_area_um2,32271.5
mirandela_pre_eco3,excepted_endpoints,32256
mirandela_pre_eco3,exceptions,22
mirandela_pre_eco3,hold_slack_ns,0.009321
mirandela_pre_eco3,max_delays_ns,42.6
mirandela_pre_eco3,period_ns,1
mirandela_pre_eco3,power_mw,81.0065
mirandela_pre_eco3,setup_slack_ns,0.045261
mirandela_pre_eco3,synth_cells,37484
mirandela_pre_eco3,timed_endpoints,110931
mirandela_pre_eco3,wire_length_um,470812
mirandela_pre_lp,bench_egress_gbps,80
mirandela_pre_lp,bench_ingress_gbps,80
mirandela_pre_lp,bench_pdu_beats_per_cycle,1
mirandela_pre_lp,bench_rules_per_cycle,0.9977
mirandela_pre_lp,bench_workload_end_ns,11705.2
mirandela_pre_lp,bench_workload_start_ns,2105.2
mirandela_pre_lp,cell_area_um2,8806.06
mirandela_pre_lp,core_area_um2,30695
mirandela_pre_lp,die_area_um2,32271.5
mirandela_pre_lp,excepted_endpoints,31838
mirandela_pre_lp,exceptions,22
mirandela_pre_lp,hold_slack_ns,0.008897
mirandela_pre_lp,max_delays_ns,42.6
mirandela_pre_lp,period_ns,1
mirandela_pre_lp,power_mw,80.5494
mirandela_pre_lp,setup_slack_ns,0.042855
mirandela_pre_lp,synth_cells,38346
mirandela_pre_lp,timed_endpoints,109924
mirandela_pre_lp,wire_length_um,464275
mirandela_pre_spare,bench_egress_gbps,80
mirandela_pre_spare,bench_ingress_gbps,80
mirandela_pre_spare,bench_pdu_beats_per_cycle,1
mirandela_pre_spare,bench_rules_per_cycle,0.9977
mirandela_pre_spare,bench_workload_end_ns,11705.2
mirandela_pre_spare,bench_workload_start_ns,2105.2
mirandela_pre_spare,cell_area_um2,8922.96
mirandela_pre_spare,core_area_um2,30695
mirandela_pre_spare,die_area_um2,32271.5
mirandela_pre_spare,excepted_endpoints,32166
mirandela_pre_spare,exceptions,22
mirandela_pre_spare,hold_slack_ns,0.009209
mirandela_pre_spare,max_delays_ns,42.6
mirandela_pre_spare,period_ns,1
mirandela_pre_spare,power_mw,81.1374
mirandela_pre_spare,setup_slack_ns,0.075746
mirandela_pre_spare,synth_cells,38346
mirandela_pre_spare,timed_endpoints,110580
mirandela_pre_spare,wire_length_um,472355
