name,figure,value
fdms,bench_cycles,47015
fdms,bench_latency_constant_cycles,35
fdms,bench_pixels_per_cycle,1
fdms,cell_area_um2,660026
fdms,core_area_um2,3.36001e+06
fdms,die_area_um2,3.44538e+06
fdms,excepted_endpoints,3200
fdms,exceptions,21
fdms,hold_slack_ns,0.051595
fdms,max_delays_ns,8.7
fdms,period_ns,8.7
fdms,power_mw,106.263
fdms,setup_slack_ns,0.560073
fdms,synth_cells,26106
fdms,timed_endpoints,46233
fdms,wire_length_um,3.25906e+06
fdms_130,bench_cycles,47021
fdms_130,bench_latency_constant_cycles,35
fdms_130,bench_pixels_per_cycle,1
fdms_130,cell_area_um2,685780
fdms_130,core_area_um2,3.36001e+06
fdms_130,die_area_um2,3.44538e+06
fdms_130,excepted_endpoints,3260
fdms_130,exceptions,21
fdms_130,hold_slack_ns,0.087512
fdms_130,max_delays_ns,7.69
fdms_130,period_ns,7.69
fdms_130,power_mw,123.288
fdms_130,setup_slack_ns,0.225793
fdms_130,synth_cells,26342
fdms_130,timed_endpoints,46813
fdms_130,wire_length_um,3.32068e+06
fdms_130lp,bench_cycles,47021
fdms_130lp,bench_latency_constant_cycles,35
fdms_130lp,bench_pixels_per_cycle,1
fdms_130lp,cell_area_um2,705831
fdms_130lp,core_area_um2,3.36001e+06
fdms_130lp,die_area_um2,3.44538e+06
fdms_130lp,excepted_endpoints,3462
fdms_130lp,exceptions,21
fdms_130lp,hold_slack_ns,0.068881
fdms_130lp,max_delays_ns,7.69
fdms_130lp,period_ns,7.69
fdms_130lp,power_mw,110.905
fdms_130lp,setup_slack_ns,0.423591
fdms_130lp,synth_cells,27825
fdms_130lp,timed_endpoints,47070
fdms_130lp,wire_length_um,3.49732e+06
fdms_130lp_eco3,bench_cycles,47021
fdms_130lp_eco3,bench_latency_constant_cycles,35
fdms_130lp_eco3,bench_pixels_per_cycle,1
fdms_130lp_eco3,cell_area_um2,705831
fdms_130lp_eco3,core_area_um2,3.36001e+06
fdms_130lp_eco3,die_area_um2,3.44538e+06
fdms_130lp_eco3,eco_cells_added,0
fdms_130lp_eco3,eco_cells_removed,0
fdms_130lp_eco3,eco_nets_rerouted,7
fdms_130lp_eco3,excepted_endpoints,3446
fdms_130lp_eco3,exceptions,21
fdms_130lp_eco3,hold_slack_ns,0.068881
fdms_130lp_eco3,max_delays_ns,7.69
fdms_130lp_eco3,period_ns,7.69
fdms_130lp_eco3,power_mw,110.906
fdms_130lp_eco3,setup_slack_ns,0.423591
fdms_130lp_eco3,synth_cells,28074
fdms_130lp_eco3,timed_endpoints,47058
fdms_130lp_eco3,wire_length_um,3.49777e+06
fdms_eco1,bench_cycles,47015
fdms_eco1,bench_latency_constant_cycles,35
fdms_eco1,bench_pixels_per_cycle,1
fdms_eco1,cell_area_um2,672642
fdms_eco1,core_area_um2,3.36001e+06
fdms_eco1,die_area_um2,3.44538e+06
fdms_eco1,eco_cells_added,854
fdms_eco1,eco_cells_removed,18
fdms_eco1,eco_nets_rerouted,1149
fdms_eco1,excepted_endpoints,3224
fdms_eco1,exceptions,21
fdms_eco1,hold_slack_ns,0.011523
fdms_eco1,max_delays_ns,8.7
fdms_eco1,period_ns,8.7
fdms_eco1,power_mw,106.947
fdms_eco1,setup_slack_ns,0.55585
fdms_eco1,synth_cells,26338
fdms_eco1,timed_endpoints,46707
fdms_eco1,wire_length_um,3.3103e+06
fdms_eco2,bench_cycles,47015
fdms_eco2,bench_latency_constant_cycles,35
fdms_eco2,bench_pixels_per_cycle,1
fdms_eco2,cell_area_um2,672642
fdms_eco2,core_area_um2,3.36001e+06
fdms_eco2,die_area_um2,3.44538e+06
fdms_eco2,eco_cells_added,0
fdms_eco2,eco_cells_removed,0
fdms_eco2,eco_nets_rerouted,149
fdms_eco2,excepted_endpoints,3244
fdms_eco2,exceptions,21
fdms_eco2,hold_slack_ns,0.016369
fdms_eco2,max_delays_ns,8.7
fdms_eco2,period_ns,8.7
fdms_eco2,power_mw,107.031
fdms_eco2,setup_slack_ns,0.554415
fdms_eco2,synth_cells,26405
fdms_eco2,timed_endpoints,46746
fdms_eco2,wire_length_um,3.35382e+06
fdms_wide,bench_cycles,47749
fdms_wide,bench_latency_constant_cycles,35
fdms_wide,bench_pixels_per_cycle,1
fdms_wide,cell_area_um2,705292
fdms_wide,core_area_um2,5.10948e+06
fdms_wide,die_area_um2,5.21891e+06
fdms_wide,excepted_endpoints,3524
fdms_wide,exceptions,21
fdms_wide,hold_slack_ns,0.126076
fdms_wide,max_delays_ns,8.7
fdms_wide,period_ns,8.7
fdms_wide,power_mw,112.98
fdms_wide,setup_slack_ns,0.938859
fdms_wide,synth_cells,27837
fdms_wide,timed_endpoints,47442
fdms_wide,wire_length_um,3.79373e+06
fdms_wide_compact,bench_cycles,47749
fdms_wide_compact,bench_latency_constant_cycles,35
fdms_wide_compact,bench_pixels_per_cycle,1
fdms_wide_compact,cell_area_um2,684005
fdms_wide_compact,core_area_um2,4.07828e+06
fdms_wide_compact,die_area_um2,4.17489e+06
fdms_wide_compact,excepted_endpoints,3524
fdms_wide_compact,exceptions,21
fdms_wide_compact,hold_slack_ns,0.087718
fdms_wide_compact,max_delays_ns,8.7
fdms_wide_compact,period_ns,8.7
fdms_wide_compact,power_mw,113.254
fdms_wide_compact,setup_slack_ns,0.731142
fdms_wide_compact,synth_cells,27837
fdms_wide_compact,timed_endpoints,47366
fdms_wide_compact,wire_length_um,3.58348e+06
fdms_wide_compact_eco3,bench_cycles,47749
fdms_wide_compact_eco3,bench_latency_constant_cycles,35
fdms_wide_compact_eco3,bench_pixels_per_cycle,1
fdms_wide_compact_eco3,cell_area_um2,684005
fdms_wide_compact_eco3,core_area_um2,4.07828e+06
fdms_wide_compact_eco3,die_area_um2,4.17489e+06
fdms_wide_compact_eco3,eco_cells_added,0
fdms_wide_compact_eco3,eco_cells_removed,0
fdms_wide_compact_eco3,eco_nets_rerouted,4
fdms_wide_compact_eco3,excepted_endpoints,3508
fdms_wide_compact_eco3,exceptions,21
fdms_wide_compact_eco3,hold_slack_ns,0.087718
fdms_wide_compact_eco3,max_delays_ns,8.7
fdms_wide_compact_eco3,period_ns,8.7
fdms_wide_compact_eco3,power_mw,113.254
fdms_wide_compact_eco3,setup_slack_ns,0.731142
fdms_wide_compact_eco3,synth_cells,27947
fdms_wide_compact_eco3,timed_endpoints,47354
fdms_wide_compact_eco3,wire_length_um,3.58376e+06
