# peq_solver constraints for the flow's stages from the clock tree on, scan_en free

source [file join [file dirname [info script]] peq_solver.sdc]

# scan_en changes only while the test clocks run at 10 ns (shift mode, timed in its own
# SDC), and its tree to some 7,000 scan flops and clock gates takes over 1 ns. Its setup at
# the functional clocks is no requirement, so the repairs leave it alone. Its hold stays.
set_false_path -setup -from [get_ports scan_en]

# Port hold margin
# Inputs are repaired for hold as if they arrived 10 ps early. In run C3 the input paths
# lost 8 to 10 ps of hold from global route to extraction, and scan_in[5] missed by 3.3 ps
# at FF. Sign-off's modes keep the chip's own minimum delay of 0.
set_input_delay {*}[at_mean_arrival core_clk] -min -10 [concat $probe_inputs $coef_inputs $scan_inputs [get_ports core_rst_n]]
set_input_delay {*}[at_mean_arrival cfg_clk] -min -10 [concat $csr_inputs [get_ports cfg_rst_n]]
