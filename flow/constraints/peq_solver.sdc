# peq_solver functional constraints in ps and fF, with scan_en left free

# core_clk
create_clock -name core_clk -period 943 [get_ports core_clk]

# cfg_clk
# The chip divides cfg_clk from core_clk with rising edges aligned, so both clocks are
# timed together and every crossing closes in one core_clk period.
create_clock -name cfg_clk -period 1886 [get_ports cfg_clk]

# Uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The chip delivers cfg_clk within 25 ps of core_clk, so crossings carry that skew on top.
# OpenSTA replaces the clock's own uncertainty on these paths, hence the totals.
set_clock_uncertainty -setup 53 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 53 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 33 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 33 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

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

# Drivers and loads
# The hand-off views leave the drivers to the chip (views.sdc).
if {![info exists ::skip_driving_cell]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Probe stream (west)
set probe_inputs [get_ports {probe_tvalid probe_tdata[*] probe_tuser[*] probe_tlast}]
set probe_outputs [get_ports probe_tready]
set_input_delay {*}[at_mean_arrival core_clk] -max 425 $probe_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $probe_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 425 $probe_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $probe_outputs

# Coefficient streams and request (east)
set coef_inputs [get_ports {coef_in_tvalid coef_in_tdata[*] coef_in_tuser[*] coef_in_tlast coef_req_ready coef_out_tready}]
set coef_outputs [get_ports {coef_in_tready coef_req_valid coef_req_modem[*] coef_out_tvalid coef_out_tdata[*] coef_out_tuser[*] coef_out_tlast}]
set_input_delay {*}[at_mean_arrival core_clk] -max 520 $coef_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $coef_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 520 $coef_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $coef_outputs

# AXI4-Lite control (north, cfg_clk)
set csr_inputs [get_ports {csr_awvalid csr_awaddr[*] csr_wvalid csr_wdata[*] csr_wstrb[*] csr_bready csr_arvalid csr_araddr[*] csr_rready}]
set csr_outputs [get_ports {csr_awready csr_wready csr_bvalid csr_bresp[*] csr_arready csr_rvalid csr_rdata[*] csr_rresp[*] csr_irq}]
set_input_delay {*}[at_mean_arrival cfg_clk] -max 755 $csr_inputs
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 $csr_inputs
set_output_delay {*}[at_mean_arrival cfg_clk] -max 755 $csr_outputs
set_output_delay {*}[at_mean_arrival cfg_clk] -min 0 $csr_outputs

# Resets (south), half of their own clock's period
set_input_delay {*}[at_mean_arrival core_clk] -max 471.5 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival cfg_clk] -max 943 [get_ports cfg_rst_n]
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 [get_ports cfg_rst_n]

# Scan (south), half of the core_clk period
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 471.5 $scan_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $scan_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 471.5 $scan_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $scan_outputs
