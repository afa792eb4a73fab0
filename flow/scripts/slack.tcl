# Worst setup and hold by clock at both corners, for the stage logs

proc slack_summary {label} {
  puts "$label:"
  foreach corner {slow fast} {
    puts "Corner $corner"
    report_checks -path_delay max -corner $corner -group_path_count 1 -format end -digits 1
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end -digits 1
  }
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -min -digits 1
}
