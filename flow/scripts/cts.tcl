# Clock trees for core_clk and cfg_clk, the SRAMs on the register tree, then timing repair
# at the slow and fast corners

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/slack.tcl
read_constraints $::env(FLOW_SDC)

set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um. The trees are routed on M4 to M7 and
# mostly on M5, which has about 19.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would give the seven SRAMs a macro tree of their own, clocked apart
# from the registers that they talk to. They leave the root net here and are hung on the
# nearest leaf of the register tree after it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set clk_pin [$inst findITerm clk]
  set root [$clk_pin getNet]
  lappend srams [list $inst $clk_pin $root]
  $clk_pin disconnect
}

# Leaf clusters of at most 20 sinks within 40 um keep the clock-pin slew near sign-off's
# 60 ps at the typical corner. The stock clusters left leaves at 82 ps at the slow corner.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -repair_clock_nets

# A leaf of a root's tree: a net driven by a tree buffer whose input chain reaches the root
# through buffers only (not through a clock gate), and which drives registers.
proc tree_root {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return $net }
  set master [[$driver getInst] getMaster]
  if {![string match BUF* [$master getName]]} { return "" }
  set input [[[$driver getInst] findITerm A] getNet]
  if {$input eq "NULL"} { return "" }
  return [tree_root $input]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"
        && [regexp {^S?DFF|^SDF} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers == 0} continue
  lappend leaves [list $net [tree_root $net] {*}[pin_centre $driver]]
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net above the
# nearest leaf buffer, so that it is clocked at the leaf level without loading a leaf net
# with a long branch. A BUFx6f left 87 ps of slew at wbuf2's clock pin (slow corner).
foreach sram $srams {
  lassign $sram inst clk_pin root
  lassign [pin_centre $clk_pin] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_root lx ly
    if {$leaf_root ne $root} continue
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of [$root getName] for [$inst getName]"
  }
  set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  set name [string map {. _} [$inst getName]]_clk
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $branch
  $clk_pin connect $branch
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM %s clocked from %s, beside leaf %s %.1f um away" [$inst getName] [$parent getName] \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Lockup latches
# Stitching tied each latch to the clock net of the flop ahead of it, which the tree has
# since split. The latch moves to that flop's leaf net.
proc chain_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set inst [$driver getInst]
  if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return [chain_driver [[$inst findITerm A] getNet]]
  }
  return $inst
}

foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} continue
  set flop [chain_driver [[$inst findITerm D] getNet]]
  if {$flop eq "" || [$flop findITerm CLK] eq "NULL"} {
    error "no flop ahead of [$inst getName]"
  }
  set clk_pin [$inst findITerm CLK]
  $clk_pin disconnect
  $clk_pin connect [[$flop findITerm CLK] getNet]
  # The latch stands beside that flop, on its leaf, and drives the long shift wire to the
  # next chain element instead. Left where stitching put it, one latch on cfg_clk
  # stretched a csr leaf to the south edge (144 ps of clock-pin slew at the slow corner).
  lassign [$flop getLocation] fx fy
  $inst setLocation $fx $fy
}

# Long branches left by the moves above
repair_clock_nets

# Far sinks
# The trees of cfg_clk and of some clock gates are too small for the leaf clusters to
# hold: one cfg_clk leaf reached from the north strip to the reset flops at the south
# edge (144 ps of clock-pin slew at the slow corner). Sinks over 30 um from their leaf
# buffer get a buffer of their own, fed from the net above that leaf, one for each group
# of such sinks within 40 um.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {30 * $dbu}]
set group_size [expr {40 * $dbu}]
set far_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set parent [[[$driver getInst] findITerm A] getNet]
  if {$parent eq "NULL"} continue
  lassign [pin_centre $driver] dx dy
  set far {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] ni {CLK clk}} continue
    lassign [pin_centre $iterm] x y
    if {abs($x - $dx) + abs($y - $dy) > $reach} { lappend far [list $iterm $x $y] }
  }
  while {[llength $far] > 0} {
    lassign [lindex $far 0] first fx fy
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink iterm x y
      if {abs($x - $fx) + abs($y - $fy) <= $group_size} { lappend group $sink } else { lappend rest $sink }
    }
    set far $rest
    set sx 0
    set sy 0
    foreach sink $group { incr sx [lindex $sink 1]; incr sy [lindex $sink 2] }
    set name clkbuf_far_[incr far_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $branch
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $buffer setPlacementStatus PLACED
    puts [format "Far sinks: %d of %s moved to %s" [llength $group] [$net getName] $name]
  }
}

# cfg_clk balance
# The chip delivers both clocks edge-aligned, but cfg_clk's tree of about 30 sinks is some
# 200 ps shorter than core_clk's, which the crossings would take as skew (hold on every
# cfg-to-core path, setup the other way). A chain of buffers at the cfg_clk port makes up
# the difference in mean arrival at the slow corner.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

proc balance_gap {} {
  expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival cfg_clk slow]}
}

proc insert_root_buffer {port master_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set index [incr ::balance_buffers]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${port}_balance_$index]
  set branch [odb::dbNet_create $block ${port}_balance_net_$index]
  $branch setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $branch
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $branch
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [expr {[$box yMin] + 2000}]
  $inst setPlacementStatus PLACED
}

set ::balance_buffers 0
set gap [balance_gap]
puts [format "cfg_clk balance: gap %.1f ps before" $gap]
if {$gap > 10} {
  insert_root_buffer cfg_clk BUFx4_ASAP7_75t_L
  estimate_parasitics -placement
  set step [expr {$gap - [balance_gap]}]
  set more [expr {$step > 0 ? int(round([balance_gap] / $step)) : 0}]
  for {set i 0} {$i < $more} {incr i} {
    insert_root_buffer cfg_clk BUFx4_ASAP7_75t_L
  }
  estimate_parasitics -placement
  puts [format "cfg_clk balance: %d buffers of %.1f ps, gap %.1f ps after" $::balance_buffers $step [balance_gap]]
}

# SRAM branches
# An SRAM's clock pin takes 25 fF, and the buffer beside it took 40 to 48 ps from its input
# to the pin, where the nearest leaf took 30 to 42 ps to its registers; the buffer's input
# arrived within 5 ps of that leaf's (run D3, extracted, SS). psum0 and psum1, on the latest
# part of the tree, were clocked 2.7 ps after the latest register. An SRAM may therefore
# also be fed one level higher: a second buffer, of the same cell as the driver of its
# parent net and placed beside it, is fed from the net above and drives the SRAM's buffer.
# This keeps the registers' number of tree levels, with a lighter net than the parent's.
# Each SRAM keeps the branch whose slow-corner arrival lies nearer the mean arrival of its
# tree's registers, both measured on the same placement estimate.
proc sram_arrival {inst} {
  # Arrivals are searched only on demand.
  sta::worst_slack_cmd max
  set pin [sta::find_pin [$inst getName]/clk]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {[dict size $times] != 1 || ![dict exists $times [lindex [dict keys $times] 0] slow]} {
    error "[$inst getName]/clk: expected one clock with a slow-corner arrival, found {$times}"
  }
  set clock [lindex [dict keys $times] 0]
  return [list $clock [sta::time_sta_ui [dict get $times $clock slow]]]
}

proc register_range {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  dict for {pin corners} $pins { lappend times [sta::time_sta_ui [dict get $corners slow]] }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean_clock_arrival $clock slow]]
}

proc sram_arrivals {srams} {
  set found {}
  set ranges {}
  foreach sram $srams {
    set inst [lindex $sram 0]
    lassign [sram_arrival $inst] clock time
    if {![dict exists $ranges $clock]} { dict set ranges $clock [register_range $clock] }
    lassign [dict get $ranges $clock] earliest latest mean
    dict set found [$inst getName] [list $time $mean]
    puts [format "  %s at %.1f ps; %s registers %.1f to %.1f ps, mean %.1f ps" \
      [$inst getName] $time $clock $earliest $latest $mean]
  }
  return $found
}

puts "SRAM branches fed beside the leaf:"
set one_level [sram_arrivals $srams]
set feeds {}
foreach sram $srams {
  set inst [lindex $sram 0]
  set name [string map {. _} [$inst getName]]_clk
  set input [[$block findInst $name] findITerm A]
  set parent [$input getNet]
  set driver [[$parent getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  set feed [odb::dbInst_create $block [$driver getMaster] ${name}_feed]
  set feed_net [odb::dbNet_create $block ${name}_feed_net]
  $feed_net setSigType CLOCK
  [$feed findITerm A] connect [[$driver findITerm A] getNet]
  [$feed findITerm Y] connect $feed_net
  $input disconnect
  $input connect $feed_net
  $feed setLocation {*}[$driver getLocation]
  $feed setPlacementStatus PLACED
  dict set feeds [$inst getName] [list $feed $feed_net $input $parent]
}
estimate_parasitics -placement
puts "SRAM branches fed one level higher:"
set two_level [sram_arrivals $srams]
dict for {sram feed} $feeds {
  lassign $feed buffer feed_net input parent
  lassign [dict get $one_level $sram] one mean
  lassign [dict get $two_level $sram] two
  if {abs($two - $mean) < abs($one - $mean)} {
    puts [format "SRAM %s fed one level higher: %.1f ps against %.1f ps, mean %.1f ps" $sram $two $one $mean]
  } else {
    $input disconnect
    $input connect $parent
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $feed_net
    puts [format "SRAM %s fed beside the leaf: %.1f ps against %.1f ps, mean %.1f ps" $sram $one $two $mean]
  }
}
estimate_parasitics -placement
puts "SRAM branches as kept:"
sram_arrivals $srams
global_connect
detailed_placement

# Port budgets now count from the built tree's mean arrival.
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1
slack_summary "Before repair"

# Repair
# Setup is repaired to 20 ps. Run C3 lost 15 ps from here to global route's repair and
# another 4 ps from global route to extraction. Hold gets a 10 ps margin over the SDC's
# uncertainty, since routing moves the arrivals.
repair_design -slew_margin 10 -cap_margin 10
set port_buffers [port_buffer_cells]
set_dont_touch $port_buffers
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
unset_dont_touch $port_buffers
repair_hold 10
buffer_bare_ports "After repair"
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
slack_summary "After repair"
report_clock_skew -digits 1

write_db $::env(STAGE_OUT)
