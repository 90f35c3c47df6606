name,figure,value
japura_eq,bench_cycles_per_bit,4
japura_eq,bench_lost_samples,0
japura_eq,bench_solver_cycles,1291
japura_eq,cell_area_um2,13701.8
japura_eq,core_area_um2,37727.9
japura_eq,die_area_um2,39448.6
japura_eq,excepted_endpoints,1350
japura_eq,exceptions,22
japura_eq,hold_slack_ns,0.002247
japura_eq,max_delays_ns,20.829
japura_eq,period_ns,0.943
japura_eq,power_mw,107.929
japura_eq,setup_slack_ns,0.005367
japura_eq,synth_cells,97034
japura_eq,timed_endpoints,44716
japura_eq,wire_length_um,516630
japura_eq_eco,bench_cycles_per_bit,4
japura_eq_eco,bench_lost_samples,0
japura_eq_eco,bench_solver_cycles,1291
japura_eq_eco,cell_area_um2,13719.4
japura_eq_eco,core_area_um2,37727.9
japura_eq_eco,die_area_um2,39448.6
japura_eq_eco,eco_cells_added_or_moved,276
japura_eq_eco,excepted_endpoints,1368
japura_eq_eco,exceptions,22
japura_eq_eco,hold_slack_ns,0.003709
japura_eq_eco,max_delays_ns,20.829
japura_eq_eco,period_ns,0.943
japura_eq_eco,power_mw,107.944
japura_eq_eco,setup_slack_ns,0.005292
japura_eq_eco,synth_cells,96922
japura_eq_eco,timed_endpoints,44740
japura_eq_eco,wire_length_um,519667
japura_eq_port,bench_cycles_per_bit,4
japura_eq_port,bench_lost_samples,0
japura_eq_port,bench_solver_cycles,1291
japura_eq_port,cell_area_um2,13690.3
japura_eq_port,core_area_um2,37727.9
japura_eq_port,die_area_um2,39448.6
japura_eq_port,eco_cells_added_or_moved,52
japura_eq_port,excepted_endpoints,1347
japura_eq_port,exceptions,22
japura_eq_port,hold_slack_ns,0.002936
japura_eq_port,max_delays_ns,20.829
japura_eq_port,period_ns,0.943
japura_eq_port,power_mw,107.913
japura_eq_port,setup_slack_ns,0.005305
japura_eq_port,synth_cells,96249
japura_eq_port,timed_endpoints,44716
japura_eq_port,wire_length_um,517959
