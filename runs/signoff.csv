name,figure,value
mpce,bench_commands_per_kcycle,500
mpce,bench_completions_per_kcycle,500
mpce,bench_cycles,20893
mpce,cell_area_um2,15539.2
mpce,core_area_um2,56186.9
mpce,die_area_um2,58383.5
mpce,excepted_endpoints,12
mpce,exceptions,6
mpce,hold_slack_ns,0.001999
mpce,max_delays_ns,3.5
mpce,period_ns,1
mpce,power_mw,135.076
mpce,setup_slack_ns,0.0057
mpce,synth_cells,76333
mpce,timed_endpoints,78714
mpce,wire_length_um,898541
mpce_a1,bench_commands_per_kcycle,500
mpce_a1,bench_completions_per_kcycle,500
mpce_a1,bench_cycles,21031
mpce_a1,cell_area_um2,15539.2
mpce_a1,core_area_um2,56186.9
mpce_a1,die_area_um2,58383.5
mpce_a1,excepted_endpoints,12
mpce_a1,exceptions,6
mpce_a1,hold_slack_ns,0.002161
mpce_a1,max_delays_ns,3.5
mpce_a1,period_ns,1
mpce_a1,power_mw,135.09
mpce_a1,setup_slack_ns,-0.391269
mpce_a1,synth_cells,76376
mpce_a1,timed_endpoints,78718
mpce_a1,wire_length_um,899584
