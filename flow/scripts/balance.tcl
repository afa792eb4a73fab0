# cfg_clk balance on the routed database, by threshold swaps of the port's balance buffers
#
# The clock tree stage sets the buffer chain at the cfg_clk port from placement parasitics,
# which came out pessimistic for core_clk's longer wires: in run G1 the chain left cfg_clk's
# mean register arrival 1.9 ps after core_clk's at the clock tree and 18.6 ps after it once
# routed and extracted (SS), against the specification's 10 ps. This session measures the
# gap on the extracted parasitics, tries the chain's buffers in faster or slower flavours
# and writes the swaps that leave the smaller gap at the worse corner to swaps.txt, which
# eco_apply.tcl then makes with odb alone, so every wire stays as routed.

source $::env(FLOW_SCRIPTS)/load.tcl
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set reports $::env(STAGE_REPORTS)
foreach corner {slow fast} {
  read_spef -corner $corner $reports/before.spef
}

proc balance_gaps {} {
  list [expr {[mean_clock_arrival cfg_clk slow] - [mean_clock_arrival core_clk slow]}] \
       [expr {[mean_clock_arrival cfg_clk fast] - [mean_clock_arrival core_clk fast]}]
}

proc worst_gap {gaps} {
  tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]
}

set block [ord::get_db_block]
set buffers {}
foreach inst [$block getInsts] {
  if {[string match cfg_clk_balance_* [$inst getName]]} { lappend buffers [$inst getName] }
}
set buffers [lsort -dictionary $buffers]
if {[llength $buffers] == 0} {
  error "balance: no cfg_clk balance buffers in the database"
}

set gaps [balance_gaps]
puts [format "cfg_clk balance: gap %+.1f ps (SS), %+.1f ps (FF) before" {*}$gaps]

# A late cfg_clk takes faster flavours (L to SL), an early one slower (L to R), one buffer
# at a time while each swap narrows the worse corner's gap.
set to [expr {[lindex $gaps 0] > 0 ? "SL" : "R"}]
set swaps {}
foreach name $buffers {
  if {[worst_gap $gaps] <= 2.5} break
  set inst [$block findInst $name]
  set old [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)L$} $old -> stem]} continue
  replace_cell $name $stem$to
  set trial [balance_gaps]
  if {[worst_gap $trial] >= [worst_gap $gaps]} {
    replace_cell $name $old
    break
  }
  set gaps $trial
  lappend swaps "$name $stem$to"
  puts [format "cfg_clk balance: %s to %s, gap %+.1f ps (SS), %+.1f ps (FF)" $name $stem$to {*}$gaps]
}

set out [open $reports/swaps.txt w]
puts $out [join $swaps \n]
close $out
puts [format "cfg_clk balance: %d swaps, gap %+.1f ps (SS), %+.1f ps (FF) after" [llength $swaps] {*}$gaps]
# Threshold swaps move the SS gap about four times as far as the FF gap, so a chain that
# came out too long can run out of swaps at one corner. The stage then ends with the miss
# printed, and the own clock check fails on it.
if {[worst_gap $gaps] > 10} {
  puts [format "cfg_clk balance: MISS, cfg_clk's mean arrival is still %.1f ps from core_clk's (limit 10 ps)" [worst_gap $gaps]]
}
