name,figure,value
dispatcher,bench_ingress_cycles_per_descriptor,2
dispatcher,bench_issue_cycles_per_descriptor,2
dispatcher,cell_area_um2,15521.5
dispatcher,core_area_um2,66658.4
dispatcher,die_area_um2,68931.8
dispatcher,excepted_endpoints,1426
dispatcher,exceptions,7
dispatcher,hold_slack_ns,0.003321
dispatcher,max_delays_ns,0.909
dispatcher,period_ns,0.909
dispatcher,power_mw,263.142
dispatcher,setup_slack_ns,0.02652
dispatcher,synth_cells,82305
dispatcher,timed_endpoints,109469
dispatcher,wire_length_um,1.08441e+06
dispatcher_eco1,bench_ingress_cycles_per_descriptor,2
dispatcher_eco1,bench_issue_cycles_per_descriptor,2
dispatcher_eco1,cell_area_um2,15534.6
dispatcher_eco1,core_area_um2,66658.4
dispatcher_eco1,die_area_um2,68931.8
dispatcher_eco1,excepted_endpoints,1426
dispatcher_eco1,exceptions,7
dispatcher_eco1,hold_slack_ns,0.010865
dispatcher_eco1,max_delays_ns,0.909
dispatcher_eco1,period_ns,0.909
dispatcher_eco1,power_mw,263.162
dispatcher_eco1,setup_slack_ns,0.026977
dispatcher_eco1,synth_cells,82305
dispatcher_eco1,timed_endpoints,109469
dispatcher_eco1,wire_length_um,1.08461e+06
dispatcher_s64,bench_ingress_cycles_per_descriptor,2
dispatcher_s64,bench_issue_cycles_per_descriptor,2
dispatcher_s64,cell_area_um2,20074.2
dispatcher_s64,core_area_um2,73591.4
dispatcher_s64,die_area_um2,75979
dispatcher_s64,excepted_endpoints,1426
dispatcher_s64,exceptions,7
dispatcher_s64,hold_slack_ns,0.010757
dispatcher_s64,max_delays_ns,0.909
dispatcher_s64,period_ns,0.909
dispatcher_s64,power_mw,272.395
dispatcher_s64,setup_slack_ns,0.011697
dispatcher_s64,synth_cells,110299
dispatcher_s64,timed_endpoints,133959
dispatcher_s64,wire_length_um,1.33849e+06
dispatcher_s64_g12,bench_ingress_cycles_per_descriptor,2
dispatcher_s64_g12,bench_issue_cycles_per_descriptor,2
dispatcher_s64_g12,cell_area_um2,22360.4
dispatcher_s64_g12,core_area_um2,73591.4
dispatcher_s64_g12,die_area_um2,75979
dispatcher_s64_g12,excepted_endpoints,1426
dispatcher_s64_g12,exceptions,7
dispatcher_s64_g12,hold_slack_ns,0.009537
dispatcher_s64_g12,max_delays_ns,0.833
dispatcher_s64_g12,period_ns,0.833
dispatcher_s64_g12,power_mw,306.38
dispatcher_s64_g12,setup_slack_ns,0.009599
dispatcher_s64_g12,synth_cells,120203
dispatcher_s64_g12,timed_endpoints,149359
dispatcher_s64_g12,wire_length_um,1.43183e+06
