# Global routing on M2 to M7, then repair with global-route parasitics at both corners

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/slack.tcl
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set reports $::env(STAGE_REPORTS)
file mkdir $reports

# Layers
# M8 and M9 carry only the grid. The platform's uniform 0.25 reduction is kept.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
slack_summary "After global route"

# Repair
# The incremental route starts ahead of each repair, so that it tracks the nets that the
# repair changes. Up to run B2 it started after the repair and saw only the legaliser's
# moves. Setup is repaired to 10 ps, since run C3 lost 3.9 ps from here to the extracted
# routed database, and the ECO's threshold swaps should find margin left.
global_route -start_incremental
# Slew and capacitance are repaired 10% inside their limits. In run D3 the extracted
# slew of one BUFx10 net with 62 loads (net4479) came out up to 0.330 ns at FF, against
# the limit of 0.32 ns, on 11 pins.
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
global_route -start_incremental
set port_buffers [port_buffer_cells]
set_dont_touch $port_buffers
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
unset_dont_touch $port_buffers
repair_hold 5
buffer_bare_ports "After repair"
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

check_placement -verbose
estimate_parasitics -global_routing
slack_summary "After repair"
report_checks -path_delay max -corner slow -fields {slew capacitance fanout} -digits 1 > $reports/setup_worst.rpt
report_checks -path_delay min -corner fast -fields {slew capacitance fanout} -digits 1 > $reports/hold_worst.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

write_db $::env(STAGE_OUT)
