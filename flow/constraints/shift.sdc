# peq_solver scan shift mode (ps, fF)

# Clocks
# The chip bypasses its divider while shifting, so both clock pins carry the same 10 ns clock.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram Liberty is typical only, so at every corner its delay arcs take 10% either way
# and its setup and hold times take 10% more. In OpenSTA -cell_delay scales the arcs only and
# -cell_check the checks.
foreach macro {fakeram7_2048x39 fakeram_256x128 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */$macro]
}

# Shift mode: every scan flop takes SI and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Ports, 40% of the shift period, each on the clock of its interface
set cfg_inputs [get_ports {csr_awvalid csr_awaddr[*] csr_wvalid csr_wdata[*] csr_wstrb[*] csr_bready csr_arvalid csr_araddr[*] csr_rready cfg_rst_n}]
set cfg_outputs [get_ports {csr_awready csr_wready csr_bvalid csr_bresp[*] csr_arready csr_rvalid csr_rdata[*] csr_rresp[*] csr_irq}]
set core_inputs [get_ports {probe_tvalid probe_tdata[*] probe_tuser[*] probe_tlast coef_in_tvalid coef_in_tdata[*] coef_in_tuser[*] coef_in_tlast coef_req_ready coef_out_tready core_rst_n scan_en scan_in[*]}]
set core_outputs [get_ports {probe_tready coef_in_tready coef_req_valid coef_req_modem[*] coef_out_tvalid coef_out_tdata[*] coef_out_tuser[*] coef_out_tlast scan_out[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 4000 $core_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 4000 $core_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_outputs
set_input_delay {*}[at_mean_arrival cfg_clk] -max 4000 $cfg_inputs
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 $cfg_inputs
set_output_delay {*}[at_mean_arrival cfg_clk] -max 4000 $cfg_outputs
set_output_delay {*}[at_mean_arrival cfg_clk] -min 0 $cfg_outputs
