# Timing ECO on the routed database, with extracted parasitics at both corners
#
# The parasitics come from eco_extract.tcl's session, since extraction rewrites the wires.
# This session decides the repairs. By default it changes only cells' threshold flavours and
# writes them to swaps.txt in the stage's reports, and eco_apply.tcl makes the swaps on the
# routed database in a session of its own. Swaps made by the resizer in this session left 44
# nets of the 16 swapped cells open in run C3 (sign-off's lvs and parasitics checks), while
# one of those swaps made with odb alone, tried apart, kept its net's DEF wiring unchanged.

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/slack.tcl
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)
file mkdir $reports

# Global routes
# The incremental global route is given the routed nets' global routes: the database's guides
# are written out and read back into the global router. The first two ECO runs started the
# incremental route without them, and their detailed routes met over 700,000 violations in
# the first pass, against 389 for the same router on the unchanged database. Guides that no
# longer match the wires are the likely cause; this has not been proven. The guides are read
# ahead of the parasitics: read after them, they left the hold repair 3 buffers and -7.1 ps
# on B2's database, against 25 buffers and +8.1 ps.
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
  }
  return [lsort -unique $guides]
}
set guides_before {}
set guide_file $reports/before.guide
set out [open $guide_file w]
foreach net [$block getNets] {
  set guides [net_guides $net]
  if {[llength $guides] == 0} continue
  dict set guides_before [$net getName] $guides
  puts $out "[$net getName]\n(\n[join $guides \n]\n)"
}
close $out
read_guides $guide_file
set_routing_layers -signal M2-M7 -clock M4-M7

# The routed database's parasitics come from eco_extract.tcl's session: extraction here
# would rewrite every wire without its patches, and this session writes the database when it
# reroutes. The one extraction model serves both corners.
proc read_parasitics {spef} {
  if {![file exists $spef]} { error "ECO: $spef is missing: eco_extract.tcl wrote no parasitics" }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

read_parasitics $reports/before.spef
slack_summary "Before ECO"
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]

# Repairs aim above zero by these margins, for the changes that rerouting brings
set ::eco_setup_margin 10
set ::eco_hold_margin 8

# Tie cells with more than one load
# Synthesis gives one tie cell to all the constant bits of a group of ports, and with its
# weak drive the buffers behind it see over 400 ps of slew. Each load gets a tie of its own.
set shared_ties {}
foreach inst [$block getInsts] {
  if {![regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} { lappend loads $load }
    }
    if {[llength $loads] > 1} { lappend shared_ties [list $inst $iterm [lrange $loads 1 end]] }
  }
}
puts "ECO: [llength $shared_ties] tie cells with more than one load"

# Nets named like an instance
# A Verilog module cannot hold a net and an instance of one name, so such a net takes a
# suffix before the netlist is written.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "ECO: net [$net getName] renamed"
    $net rename [$net getName]_net
  }
}

# Input ports that meet logic with no buffer
# Sign-off wants a buffer between every switching input and the logic. On B2's database nine
# inputs drove logic straight: five handshake and strobe inputs and four scan inputs.
set bare_inputs [bare_ports]
puts "ECO: [llength $bare_inputs] ports without a buffer"

# Cells and their masters before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# The swaps made, one "instance master" line each
proc write_swaps {block before path} {
  set out [open $path w]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 2] ne $master} {
      puts $out "$name $master"
      incr count
    }
  }
  close $out
  return $count
}
file delete $reports/swaps.txt

if {$setup_slack >= 0 && $hold_slack >= 0 && [llength $shared_ties] == 0 && [llength $bare_inputs] == 0} {
  puts "ECO: setup and hold met, nothing to change"
  write_swaps $block $before $reports/swaps.txt
  exit
}

# Repair
# The incremental global route starts ahead of any edit: the resizer's cell swaps report to
# it, and without it the first swap crashed the session.
global_route -start_incremental

# Setup: threshold swaps. An ASAP7 cell has the same outline and pins in each of its
# threshold flavours, so a swap keeps every wire. On B2's routed database 16 swaps cleared
# the four setup misses (-23.1 ps) on extracted parasitics.
if {$setup_slack < $::eco_setup_margin} {
  repair_timing -setup -sequence vt_swap -setup_margin $::eco_setup_margin -repair_tns 100 -verbose
}

# Hold: threshold swaps to a slower flavour
# A hold miss needs delay on its path, and a slower flavour of a cell on it (SLVT to LVT,
# LVT to RVT) gives some without a new cell or wire. Run F2 met -5.4 ps at FF on an SRAM
# address input after routing, which the swaps for setup leave alone. For the worst hold
# endpoint, the cell on its data path with the most setup slack at its pins takes the next
# slower flavour, if that slack is 10 ps over the setup margin; this repeats until hold
# reaches its margin or no cell on the path qualifies. On F2's miss both logic cells were
# RVT already (HB4xp67 and INVx1), and only the launching register (LVT) was left.
proc slower_master {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master_name -> base flavour]} { return "" }
  set next [dict get {SL L L R R ""} $flavour]
  if {$next eq ""} { return "" }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
  return [expr {$master eq "NULL" ? "" : "${base}_ASAP7_75t_$next"}]
}

proc instance_setup_slack {inst} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc instance_input_hold_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc hold_swaps {margin setup_margin limit} {
  set block [ord::get_db_block]
  set count 0
  set tried {}
  while {$count < $limit} {
    set ends [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} break
    set end [lindex $ends 0]
    set slack [sta::time_sta_ui [$end slack]]
    # A swap invalidates the timer's paths, so the endpoint's name is taken now.
    set end_name [get_full_name [$end pin]]
    if {$slack >= $margin} break
    set best ""
    set best_slack ""
    foreach pin [[$end path] pins] {
      # Ports have no cell. Timing names drop the database's escapes (bank\[0\]), so the
      # cell is found through the timer, not by name.
      if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || $inst eq "" || [dict exists $tried [$inst getName]]} continue
      # Clock-tree cells and clock gates keep their flavour, since they move the arrival at
      # many registers. A register may take a slower flavour, which delays its output; its
      # own inputs' hold is checked after the swap, below.
      set master [$inst getMaster]
      set sequential [$master isSequential]
      if {[string match ICG* [$master getName]]} continue
      if {!$sequential} {
        set on_clock 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
        }
        if {$on_clock} continue
      }
      set slower [slower_master [$master getName]]
      if {$slower eq ""} continue
      set setup [instance_setup_slack $inst]
      if {$setup eq "" || $setup < $setup_margin + 10} continue
      if {$best eq "" || $setup > $best_slack} {
        set best $inst
        set best_slack $setup
      }
    }
    if {$best eq ""} {
      puts [format "ECO hold: %.1f ps at %s, no cell on the path can take a slower flavour" \
        $slack $end_name]
      break
    }
    set old [[$best getMaster] getName]
    set new [slower_master $old]
    dict set tried [$best getName] 1
    if {![$best swapMaster [[ord::get_db] findMaster $new]]} {
      error "swapMaster failed on [$best getName]"
    }
    # The swap stands only if the cell's setup keeps the margin and, for a register, the
    # hold at its own inputs keeps the hold margin.
    set setup_after [instance_setup_slack $best]
    set hold_after [expr {[[$best getMaster] isSequential] ? [instance_input_hold_slack $best] : ""}]
    if {($setup_after ne "" && $setup_after < $setup_margin) || ($hold_after ne "" && $hold_after < $margin)} {
      if {![$best swapMaster [[ord::get_db] findMaster $old]]} {
        error "swapMaster failed on [$best getName]"
      }
      puts [format "ECO hold: %s back to %s, setup %s ps and own hold %s ps after the swap" \
        [$best getName] $old $setup_after $hold_after]
      continue
    }
    incr count
    puts [format "ECO hold: %.1f ps at %s; %s from %s to %s (setup slack %.1f ps at its pins before)" \
      $slack $end_name [$best getName] $old $new $best_slack]
  }
  return $count
}

set hold_slack [sta::worst_slack_cmd min]
if {[sta::time_sta_ui $hold_slack] < $::eco_hold_margin} {
  puts "ECO hold: [hold_swaps $::eco_hold_margin $::eco_setup_margin 40] threshold swaps"
}

# Repairs that need new wires
# Hold buffers, port buffers, tie copies and resized cells need wires. With ECO_REROUTE=1
# they are made here and the block is routed again (below). By default the stage keeps
# every wire and reports what is left.
if {![info exists ::env(ECO_REROUTE)] || $::env(ECO_REROUTE) in {0 ""}} {
  puts "ECO: threshold swaps only; not repaired: [llength $shared_ties] shared tie cells,\
    [llength $bare_inputs] unbuffered input ports, and any hold miss below"
  slack_summary "After ECO"
  puts "ECO: [write_swaps $block $before $reports/swaps.txt] threshold swaps written for eco_apply.tcl"
  exit
}

if {$::env(ECO_REROUTE) ne "1"} {
  error "ECO_REROUTE=$::env(ECO_REROUTE): 0 makes threshold swaps only, 1 also adds and resizes cells"
}

# Fill comes out so that new cells can be placed, and goes back ahead of routing.
remove_fillers

# Each buffer starts at its port and is legalised with the hold buffers. The resizer adds a
# number to the name given.
foreach bterm $bare_inputs {
  set box [$bterm getBBox]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] \
    -buffer_name port_buffer_ \
    -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# What swaps leave goes to the full repair, whose resized and new cells are rerouted.
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100 -verbose
}

# Hold: buffers, repaired on the extracted parasitics of the routed nets (22 buffers for
# 27 endpoints on B2's database)
if {[sta::worst_slack_cmd min] < $::eco_hold_margin} {
  repair_hold $::eco_hold_margin
}

set split 0
foreach tie $shared_ties {
  lassign $tie inst output loads
  foreach load $loads {
    set name [$inst getName]_split_[incr split]
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $load disconnect
    $load connect $net
    [$copy findITerm [[$output getMTerm] getName]] connect $net
    $copy setLocation {*}[[$load getInst] getLocation]
    $copy setPlacementStatus PLACED
  }
}

# Only new cells move: every cell that was placed before is locked around legalisation.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The edit, counted for the log
set added 0
set swapped 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] x y old_master
  if {$old_master ne [[$inst getMaster] getName]} { incr swapped }
  if {[list $x $y] ne [$inst getLocation]} { incr moved }
}
global_route -end_incremental

# Every signal wire goes, and the whole block is routed again from its guides by the route
# stage's own script (detail_route.tcl, with the fill). Routing only the changed nets
# around the other wires, held as fixed special wiring, left corner-to-corner spacing
# misses against the held wires that the router neither avoids nor reports, and rounds
# of rerouting both nets of each miss moved them rather than removed them (trials E4 and
# E4d, runs/eco_trials.rst).
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: $added cells added, $swapped swapped, $moved moved; $destroyed wires removed, to be\
  routed again from their guides"
write_db $::env(STAGE_OUT)
