# Final database, DEF, netlist and reports at both corners from extracted parasitics

source $::env(FLOW_SCRIPTS)/load.tcl
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set reports $::env(STAGE_REPORTS)
set out $::env(STAGE_OUT_DIR)
file mkdir $reports

write_db $::env(STAGE_OUT)
write_def $out/10_final.def
write_verilog $out/10_final.v

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/10_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/10_final.spef
}

# Reports
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -fields {slew capacitance fanout} -digits 1 > $reports/setup_$corner.rpt
  report_checks -path_delay min -corner $corner -fields {slew capacitance fanout} -digits 1 > $reports/hold_$corner.rpt
}
report_tns -digits 1 > $reports/summary.rpt
report_wns -digits 1 >> $reports/summary.rpt
report_worst_slack -max -digits 1 >> $reports/summary.rpt
report_worst_slack -min -digits 1 >> $reports/summary.rpt
report_clock_skew -digits 1 >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
puts "Final: [exec cat $reports/summary.rpt]"
