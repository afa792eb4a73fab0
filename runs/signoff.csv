name,figure,value
peq_solver,bench_solve_interval,16450
peq_solver,cell_area_um2,8599.2
peq_solver,core_area_um2,36492.3
peq_solver,die_area_um2,37323.1
peq_solver,excepted_endpoints,0
peq_solver,exceptions,2
peq_solver,hold_slack_ns,0.005465
peq_solver,period_ns,0.943
peq_solver,power_mw,49.0848
peq_solver,setup_slack_ns,0.017843
peq_solver,synth_cells,59280
peq_solver,timed_endpoints,28475
peq_solver,wire_length_um,370259
