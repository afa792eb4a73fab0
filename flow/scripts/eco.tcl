# Timing ECO on the routed database, with extracted parasitics at both corners

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/slack.tcl
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)
file mkdir $reports

proc extract {spef} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

extract $reports/before.spef
slack_summary "Before ECO"
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]

if {$setup_slack >= 0 && $hold_slack >= 0} {
  puts "ECO: setup and hold met, nothing to change"
  write_db $::env(STAGE_OUT)
  exit
}

# Cells before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Repair
# Fill comes out so that new and resized cells can be placed, and goes back after.
remove_fillers
global_route -start_incremental
if {$setup_slack < 0} {
  repair_timing -setup -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin 2 -verbose
detailed_placement

# Wires of every net on a new, moved or resized cell are removed, so that the incremental
# global route and the detailed router connect them afresh.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $touched] nets rerouted"

global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

extract $reports/after.spef
slack_summary "After ECO"

write_db $::env(STAGE_OUT)
