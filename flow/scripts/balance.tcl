# Threshold swaps on the routed database: clock pins over the slew limit, the cfg_clk balance
# and hold misses that the ECO stage's reroute left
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

proc faster_master {name} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base flavour]} { return "" }
  return ${base}_ASAP7_75t_[dict get {R L L SL} $flavour]
}

proc swap_instance {inst master_name} {
  if {![$inst swapMaster [[ord::get_db] findMaster $master_name]]} {
    error "swapMaster failed on [$inst getName]"
  }
}

set swaps {}

# Clock pin slew
# The clock tree stage can leave a register on a trunk net, whose buffer drives leaf buffers
# over a long span. In run G3 two registers sat on such nets, with 65.6 and 61.6 ps of clock
# slew at TT against sign-off's 60 ps, and 94.1 and 78.7 ps at SS, where the rest
# of the registers stayed under 70 ps. The flow has no TT view, so a register clock pin over
# 70 ps at SS gives its net's driver the next faster flavour, which keeps every wire.
set clock_slew_limit 70

proc slow_clock_pins {limit} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew ne "" && $slew > $limit} { lappend pins [list [get_full_name $pin] $slew] }
  }
  return $pins
}

set slow_pins [slow_clock_pins $clock_slew_limit]
set drivers {}
foreach entry $slow_pins {
  lassign $entry pin_name slew
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  puts [format "clock slew: %.1f ps at %s, driven by %s (%s)" $slew $pin_name [$inst getName] [[$inst getMaster] getName]]
  if {[lsearch $drivers $inst] < 0} { lappend drivers $inst }
}
foreach inst $drivers {
  set new [faster_master [[$inst getMaster] getName]]
  if {$new eq ""} {
    puts "clock slew: [$inst getName] has no faster flavour"
    continue
  }
  swap_instance $inst $new
  lappend swaps "[$inst getName] $new"
}
foreach entry $slow_pins {
  set pin_name [lindex $entry 0]
  puts [format "clock slew: %.1f ps at %s after the swaps" [get_property [get_pins $pin_name] slew_max_rise] $pin_name]
}

# cfg_clk balance
set gaps [balance_gaps]
puts [format "cfg_clk balance: gap %+.1f ps (SS), %+.1f ps (FF) before" {*}$gaps]

# A late cfg_clk takes faster flavours (L to SL), an early one slower (L to R), one buffer
# at a time while each swap narrows the worse corner's gap.
set to [expr {[lindex $gaps 0] > 0 ? "SL" : "R"}]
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

# Setup into cfg_clk
# The ECO stage repairs hold before this stage, with cfg_clk still late. In run G2 it put
# three RVT hold cells on the path from scan_in[0] to cfg_reset_pipe.pipe[0], and with
# cfg_clk earlier that path missed setup by 6.9 ps here and by 30.0 ps in sign-off, whose
# port budgets count from another reference register. Hold cells on a cfg_clk path under
# the setup margin take the next faster flavour, one at a time, while the endpoint's hold
# keeps the ECO stage's margin.
set setup_margin 30
set hold_margin 8

set late_paths {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1] {
  if {[sta::time_sta_ui [$path slack]] >= $setup_margin} continue
  if {[get_name [$path target_clk]] ne "cfg_clk"} continue
  set cells {}
  foreach pin [[$path path] pins] {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match HB* [[$inst getMaster] getName]] && [lsearch $cells [$inst getName]] < 0} {
      lappend cells [$inst getName]
    }
  }
  lappend late_paths [list [get_full_name [$path pin]] $cells]
}

foreach entry $late_paths {
  lassign $entry end_name cells
  set end [get_pins $end_name]
  foreach name $cells {
    set setup [get_property $end slack_max]
    if {$setup >= $setup_margin} break
    set old [[[$block findInst $name] getMaster] getName]
    set new [faster_master $old]
    if {$new eq ""} continue
    replace_cell $name $new
    set hold [get_property $end slack_min]
    if {$hold < $hold_margin} {
      replace_cell $name $old
      puts [format "cfg_clk balance: %s back to %s, hold %.1f ps at %s" $name $old $hold $end_name]
      break
    }
    lappend swaps "$name $new"
    puts [format "cfg_clk balance: %s to %s, setup %.1f ps and hold %.1f ps at %s" $name $new \
      [get_property $end slack_max] $hold $end_name]
  }
}

# Hold after the reroute
# The ECO stage repairs hold before it routes the block again, and the new wires can take a
# few ps back. In run G3 the reroute left -0.8 ps at FF on psum0.ram/ce_in, a path with 617 ps
# of setup at SS. The launching register of each path under the floor takes
# the next slower flavour while the setup at its pins keeps the ECO stage's margin.
set hold_floor 2
set eco_setup_margin 10

proc slower_flavour {name} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base flavour]} { return "" }
  return ${base}_ASAP7_75t_[dict get {SL L L R} $flavour]
}

proc worst_pin_slack {inst kind} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin $kind]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

set short_paths {}
foreach path [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set slack [sta::time_sta_ui [$path slack]]
  if {$slack >= $hold_floor} break
  set start [get_property $path startpoint]
  if {[llength [get_ports -quiet [get_full_name $start]]]} {
    puts [format "hold: %.1f ps at %s from a port, left as it is" $slack [get_full_name [$path pin]]]
    continue
  }
  lappend short_paths [list [get_full_name [$path pin]] $slack [sta::sta_to_db_inst [get_cells -of_objects $start]]]
}
foreach entry $short_paths {
  lassign $entry end_name slack inst
  set old [[$inst getMaster] getName]
  set new [slower_flavour $old]
  if {![[$inst getMaster] isSequential] || $new eq ""} {
    puts [format "hold: %.1f ps at %s, launching cell %s (%s) left as it is" $slack $end_name [$inst getName] $old]
    continue
  }
  swap_instance $inst $new
  set setup [worst_pin_slack $inst slack_max]
  set hold [get_property [get_pins $end_name] slack_min]
  if {$setup < $eco_setup_margin || $hold <= $slack} {
    swap_instance $inst $old
    puts [format "hold: %s back to %s, setup %.1f ps and hold %.1f ps at %s" [$inst getName] $old $setup $hold $end_name]
    continue
  }
  lappend swaps "[$inst getName] $new"
  puts [format "hold: %.1f ps at %s; %s to %s, hold %.1f ps, setup %.1f ps at its pins" $slack $end_name \
    [$inst getName] $new $hold $setup]
}
puts [format "hold: worst %.1f ps after the stage's swaps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

set out [open $reports/swaps.txt w]
puts $out [join $swaps \n]
close $out
puts [format "cfg_clk balance: %d swaps in all, gap %+.1f ps (SS), %+.1f ps (FF) after" [llength $swaps] {*}$gaps]
# Threshold swaps move the SS gap about four times as far as the FF gap, so a chain that
# came out too long can run out of swaps at one corner. The stage then ends with the miss
# printed, and the own clock check fails on it.
if {[worst_gap $gaps] > 10} {
  puts [format "cfg_clk balance: MISS, cfg_clk's mean arrival is still %.1f ps from core_clk's (limit 10 ps)" [worst_gap $gaps]]
}
