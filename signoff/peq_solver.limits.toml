# Jubail-PEQ solver: the specification's limits for sign-off.
# Flat ASAP7 hard macro, one level. SS, TT and FF corners are the kit's defaults.

kind = "block"
kit = "asap7"

# Planned size: twice the estimate of 51,000 placed cells, as a ceiling.
cells = 102000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power estimates from the requirements
[power]
macro_mw.fakeram7_2048x39 = 3.0
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_256x32 = 0.8

# Clocks by mode: the divided clock first, since the first match binds
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets by interface, counted from the mean clock arrival
[[timing.port]]
name = "probe_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 0.755]
output_ns = [0.0, 0.755]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50]
output_pct = [0.0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40]
output_pct = [0.0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Sustained probing: steady-state cycles between solved sets
[[goal]]
figure = "bench_solve_interval"
max = 17000

# Outline fixed at RTL freeze: 202.392 x 184.41 um die (core 200.232 x 182.25 um at 56%
# utilization, aspect 1.099), rounded up to the next square micron
[[goal]]
figure = "die_area_um2"
max = 37324
