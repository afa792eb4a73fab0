# Netlist of a placed database, with the flow's libraries

source $::env(FLOW_SCRIPTS)/load.tcl
write_verilog $::env(NETLIST_OUT)
