# Fill, detailed routing on M2 to M7 and the antenna check

source $::env(FLOW_SCRIPTS)/load.tcl

set reports $::env(STAGE_REPORTS)
file mkdir $reports

# Fill
# Fill goes in before routing, so the router sees every row's final content. Decap cells
# take the wide gaps, which keeps the count of fill instances down, and each threshold
# flavour needs fill of its own implant.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose

# Supply pins of the fill and of every cell that the repairs added
global_connect

# Routing
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# ASAP7's technology LEF has no antenna rules, so this is expected to find nothing.
check_antennas -report_file $reports/antenna.rpt

write_db $::env(STAGE_OUT)
