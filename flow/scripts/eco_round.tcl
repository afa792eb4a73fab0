# One round of the ECO's route after eco.tcl's first route, in two sessions of its own
#
# ECO_STEP=check runs the router's checker on every net routed so far, with every net a
# normal routed net (check_nets in eco_route.tcl), and writes no database. With no marker
# it ends the stage: it compares the held wires with those that eco.tcl wrote out, looks
# for open nets and antenna violations, prints the extracted slack and writes eco_clean.
# Otherwise it lists both nets of each marker in eco_next.txt; a clock net or a net with a
# non-default rule keeps its wire. ECO_STEP=route then routes the listed nets again with
# every other net held, so that the router sees them as normal nets and keeps their corner
# spacing. The router and its checker keep state from one call to the next: in one session
# the checker after a route gave 2 markers where a new session gave 52, a second route
# stopped with DRT-0053, and a route after the checker met 1,059 violations at 80% of its
# first pass where the first route had met 484 after the whole pass (trials E4b and E4c,
# runs/eco_trials.rst). ECO_ROUND is the round, from 2; the last allowed is ECO_ROUNDS.

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/slack.tcl
source $::env(FLOW_SCRIPTS)/eco_route.tcl
set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)
set round $::env(ECO_ROUND)
set last $::env(ECO_ROUNDS)
set nets [read_net_list $block $reports/eco_nets.txt]
file delete $reports/eco_clean

if {$::env(ECO_STEP) eq "route"} {
  set to_route [read_net_list $block $reports/eco_next.txt]
  dict for {name net} $to_route {
    dict set nets $name $net
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set_routing_layers -signal M2-M7 -clock M4-M7
  lassign [route_nets $block $to_route $reports/eco_drc_$round.rpt] counts examples
  route_errors $counts $examples $reports/eco_drc_$round.rpt
  write_net_list $nets $reports/eco_nets.txt
  write_db $::env(STAGE_OUT)
  exit
}
if {$::env(ECO_STEP) ne "check"} { error "ECO_STEP=$::env(ECO_STEP): check or route" }

set markers [check_nets $block $nets $reports/eco_check_[expr {$round - 1}].rpt]
puts "ECO route: after round [expr {$round - 1}], [dict size $nets] routed nets,\
  [llength $markers] markers of the checker between a routed net and another net"

if {[llength $markers] > 0} {
  set to_route {}
  set shown 0
  foreach marker $markers {
    lassign $marker type layer names where
    if {[incr shown] <= 5} { puts "  $type on $layer at $where: $names" }
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "ECO route: the checker named net $name, which the database lacks" }
      if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL" || [$net isSpecial]} continue
      dict set to_route $name $net
    }
  }
  if {[dict size $to_route] == 0} {
    error "ECO route: [llength $markers] checker markers lie only on clock nets and nets with a\
      non-default rule, which keep their wires"
  }
  if {$round > $last} {
    error "ECO route: [llength $markers] checker markers remain after [expr {$round - 1}] rounds;\
      see $reports/eco_check_[expr {$round - 1}].rpt"
  }
  write_net_list $to_route $reports/eco_next.txt
  puts "ECO route: [dict size $to_route] nets to route in round $round"
  exit
}

# The stage's end: routed clean, or an error that names the cause
# Each held wire is compared word by word with its encoded data before the route, via
# names looked up in this database. A net routed again for a checker's marker is no longer
# held.
set vias [via_names $block]
set in [open $reports/held_wires.txt]
set held 0
set moved 0
foreach line [split [read $in] \n] {
  if {$line eq ""} continue
  set tab [string first \t $line]
  set name [string range $line 0 [expr {$tab - 1}]]
  set text [string range $line [expr {$tab + 1}] end]
  if {[dict exists $nets $name]} continue
  incr held
  set net [$block findNet $name]
  set after [expr {$net eq "NULL" ? "" : [wire_text $net $vias]}]
  if {$after eq $text} continue
  incr moved
  if {$moved <= 3} {
    set old_words [split $text " "]
    set new_words [split $after " "]
    set i 0
    while {[lindex $old_words $i] eq [lindex $new_words $i]} { incr i }
    puts "ECO route: wire of held net $name changed at word $i of [llength $old_words]:\
      [lrange $old_words $i [expr {$i + 5}]] became [lrange $new_words $i [expr {$i + 5}]]"
  }
}
close $in
if {$held == 0} { error "ECO route: $reports/held_wires.txt holds no wire" }
set open {}
dict for {name net} $nets {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} { lappend open $name }
}
puts "ECO route: [dict size $nets] nets routed in [expr {$round - 1}] rounds, $held held wires\
  compared, $moved changed, [llength $open] nets without a wire"
if {[llength $open] > 0 || $moved > 0} {
  error "ECO route: not clean ([llength $open] open nets: [lrange $open 0 9], $moved held wires changed)"
}
check_antennas -report_file $reports/antenna.rpt

# Extraction rewrites the wires it reads, so this session writes no database.
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $reports/after.spef
foreach corner {slow fast} { read_spef -corner $corner $reports/after.spef }
slack_summary "After ECO"
close [open $reports/eco_clean w]
