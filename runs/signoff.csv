name,figure,value
peq_solver,bench_solve_interval,16450
peq_solver,cell_area_um2,8854.23
peq_solver,core_area_um2,36492.3
peq_solver,die_area_um2,37323.1
peq_solver,synth_cells,59660
peq_solver,wire_length_um,0
