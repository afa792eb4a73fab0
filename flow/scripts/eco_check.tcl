# The end of the ECO stage with new cells: routed clean, or an error that names the cause
#
# Runs after detail_route.tcl has routed the edited block again from its guides, in a
# session of its own that writes no database, since extraction rewrites the wires it reads
# and drops their patches (trial E4, runs/eco_trials.rst). It counts the router's
# violations left after its last pass, the nets without a wire and the antenna violations,
# stops with an error if any is left, and prints the extracted slack at both corners.

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/slack.tcl
set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)

# The router's violation report: each violation is a "violation type:" line, a "srcs:"
# line and a "bbox = ... on Layer L" line. Returns the counts by type and layer and up to
# five examples; a violation without its box is an error, not a pass.
proc drc_summary {path} {
  if {![file exists $path]} { error "ECO check: $path is missing: the router wrote no report" }
  set in [open $path]
  set text [read $in]
  close $in
  set counts {}
  set examples {}
  set items [regexp -all -inline {violation type:[^\n]*\n[^\n]*srcs:[^\n]*\n[^\n]*bbox[^\n]*} $text]
  if {[llength $items] != [llength [regexp -all -inline {violation type:} $text]]} {
    error "ECO check: $path has violations that do not parse"
  }
  foreach item $items {
    if {![regexp {violation type:\s*([^\n]*)\n[^\n]*srcs:([^\n]*)\n[^\n]*bbox = ([^\n]*) on Layer (\S+)} \
        $item - type srcs where layer]} {
      error "ECO check: unparsed violation in $path: $item"
    }
    dict incr counts "[string trim $type] on $layer"
    if {[llength $examples] < 5} { lappend examples "[string trim $type] on $layer at $where:$srcs" }
  }
  return [list $counts $examples]
}

set faults {}
lassign [drc_summary $reports/route_drc.rpt] counts examples
set violations 0
dict for {kind count} $counts {
  incr violations $count
  puts "ECO check: $count $kind"
}
foreach line $examples { puts "  $line" }
if {$violations > 0} { lappend faults "$violations router violations ($reports/route_drc.rpt)" }

set open {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {[llength $open] > 0} { lappend faults "[llength $open] nets without a wire: [lrange $open 0 9]" }

set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
if {![string is integer -strict $antennas]} {
  error "ECO check: check_antennas returned '$antennas', not a count"
}
if {$antennas > 0} { lappend faults "$antennas antenna violations ($reports/eco_antenna.rpt)" }

puts "ECO check: $violations router violations, [llength $open] nets without a wire,\
  $antennas antenna violations"
if {[llength $faults] > 0} { error "ECO check: not clean: [join $faults {; }]" }

# The constraints' port delays refer to the mean clock arrival, which the SDC measures only
# when the tree is marked built; without the mark they referred to 0 ps, and trial E7's
# check printed -264.0 ps setup and -173.6 ps hold where the final stage read +11.3 and +6.8.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $reports/after.spef
foreach corner {slow fast} { read_spef -corner $corner $reports/after.spef }
slack_summary "After ECO"
