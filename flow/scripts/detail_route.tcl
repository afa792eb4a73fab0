# Fill, detailed routing on M2 to M7 and the antenna check

source $::env(FLOW_SCRIPTS)/load.tcl

set reports $::env(STAGE_REPORTS)
file mkdir $reports

# Fill
# Filler cells go in before routing, so the router sees every row's final content. They
# have no signal pins, and no decap cells are used, which could crowd the M1 rails.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose

# Routing
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# ASAP7's technology LEF has no antenna rules, so this is expected to find nothing.
check_antennas -report_file $reports/antenna.rpt

write_db $::env(STAGE_OUT)
