# Twelve scan chains, stitched by clock gate and placement

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/slack.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 12

# Clock port behind a net, through buffers, inverters and clock gates
proc clock_source {net} {
  global source_of
  if {[info exists source_of($net)]} { return $source_of($net) }
  set found ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set found [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {$found ne "" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set input [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set input [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by [$inst getName] ($master_name)"
    }
    if {$input ne "NULL"} { set found [clock_source $input] }
  }
  set source_of($net) $found
  return $found
}

# Position along a Hilbert curve on a 1024 x 1024 grid over the die
proc hilbert_index {x y} {
  set side 1024
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Clock gate behind a net, through buffers and inverters, or "" for the free root
proc clock_gate {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} { return [$inst getName] }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} { return [clock_gate $input] }
    }
  }
  return ""
}

# Scan flops by clock gate, each gate's flops in curve order
set die [$block getDieArea]
proc grid_index {x y} {
  global die
  set grid_x [expr {int(1023.0 * ($x - [$die xMin]) / [$die dx])}]
  set grid_y [expr {int(1023.0 * ($y - [$die yMin]) / [$die dy])}]
  return [hilbert_index $grid_x $grid_y]
}

set total 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clk_net [[$inst findITerm CLK] getNet]
  set clock [clock_source $clk_net]
  if {$clock eq ""} {
    error "[$inst getName] has no clock port behind it"
  }
  set group [list $clock [clock_gate $clk_net]]
  lassign [$inst getLocation] x y
  lappend gate_flops($group) [list [grid_index $x $y] $clock $inst $x $y]
  incr total
}
puts "Scan: $total flops behind [array size gate_flops] clock gates and roots"

# Order of the gates
# Until the tree is built, the gate is the best guess at a flop's leaf, so each gate's
# flops follow one another and a shift path seldom joins two branches. Which branch is
# early is only known once the tree is built (the gates' mean arrivals spread over
# 100 ps at the slow corner), so the gates simply follow the curve by their centre,
# after the root's flops on each clock. Each gate's flops run from the end nearer the
# last flop placed.
set groups {}
foreach group [array names gate_flops] {
  set gate_flops($group) [lsort -integer -index 0 $gate_flops($group)]
  set sx 0
  set sy 0
  foreach member $gate_flops($group) {
    set sx [expr {$sx + [lindex $member 3]}]
    set sy [expr {$sy + [lindex $member 4]}]
  }
  set count [llength $gate_flops($group)]
  lassign $group clock gate
  set centre [grid_index [expr {$sx / $count}] [expr {$sy / $count}]]
  lappend groups [list $clock [expr {$gate ne ""}] $centre $group]
}
set groups [lsort -integer -index 2 $groups]
set groups [lsort -integer -index 1 $groups]
set groups [lsort -index 0 $groups]

set flops {}
set last_x ""
foreach entry $groups {
  set ordered $gate_flops([lindex $entry 3])
  if {$last_x ne ""} {
    lassign [lrange [lindex $ordered 0] 3 4] x0 y0
    lassign [lrange [lindex $ordered end] 3 4] x1 y1
    if {abs($x1 - $last_x) + abs($y1 - $last_y) < abs($x0 - $last_x) + abs($y0 - $last_y)} {
      set ordered [lreverse $ordered]
    }
  }
  foreach member $ordered {
    lappend flops [list [lindex $entry 3] {*}[lrange $member 1 2]]
  }
  lassign [lrange [lindex $ordered end] 3 4] last_x last_y
}

# Synchroniser first stages: D straight from a flop of the other clock
proc first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[[$driver getMaster] isSequential] && [$driver findITerm CLK] ne "NULL"} {
      set driver_clock [clock_source [[$driver findITerm CLK] getNet]]
      if {$driver_clock ne "" && $driver_clock ne $clock} { return 1 }
    }
  }
  return 0
}

# Chains
# Consecutive stretches of that order make chains of equal length. Only a chain that
# spans the change from cfg_clk's flops to core_clk's needs a lockup latch.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set members [lrange $flops $first $last]

  # A chain must not end on a synchroniser's first stage, which would then feed a port.
  # The nearest flop of the same gate takes the end instead, or else one of the same clock.
  set end [lindex $members end]
  if {[first_stage [lindex $end 2] [lindex $end 1]]} {
    set swap ""
    foreach field {0 1} {
      for {set k [expr {[llength $members] - 2}]} {$k >= 0 && $swap eq ""} {incr k -1} {
        set candidate [lindex $members $k]
        if {[lindex $candidate $field] eq [lindex $end $field] && ![first_stage [lindex $candidate 2] [lindex $candidate 1]]} {
          set swap $k
        }
      }
    }
    if {$swap eq ""} {
      error "chain $chain can only end on a synchroniser's first stage"
    }
    set members [concat [lreplace $members $swap $swap] [list [lindex $members $swap]]]
  }

  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_clock ""
  set previous_inst ""
  set previous_group ""
  set gate_changes 0
  foreach member $members {
    lassign $member group clock inst
    if {$previous_group ne "" && $group ne $previous_group} { incr gate_changes }
    set previous_group $group
    # A chain that changes clock passes through a latch open while the launching
    # clock is low, which gives the capturing side half a period of hold margin.
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}"]
      set lockup_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$lockup findITerm D] connect $previous_net
      [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$lockup findITerm Q] connect $lockup_net
      $lockup setLocation {*}[$previous_inst getLocation]
      $lockup setPlacementStatus PLACED
      set previous_net $lockup_net
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $previous_net
    }
    set previous_clock $clock
    set previous_inst $inst
  }

  # The RTL ties scan_out low. The tie's other loads move to a net of their own, or a
  # driver that served only this port goes, and a buffer from the chain's end takes over.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set loads {}
    foreach load [$port_net getITerms] {
      if {[$load isInputSignal]} { lappend loads $load }
    }
    if {[llength $loads] > 0} {
      set tie_net [odb::dbNet_create $block "scan_out_tie_${chain}"]
      foreach load [concat $loads [list $iterm]] {
        $load disconnect
        $load connect $tie_net
      }
    } else {
      set inputs {}
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
      }
      odb::dbInst_destroy $driver
      foreach input_net $inputs {
        set remaining [[lindex [$input_net getITerms] 0] getInst]
        if {[llength [$input_net getITerms]] == 1 && [string match TIE* [[$remaining getMaster] getName]]} {
          odb::dbInst_destroy $remaining
          odb::dbNet_destroy $input_net
        }
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_${chain}"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[$previous_inst getLocation]
  $buffer setPlacementStatus PLACED

  puts [format "Scan: chain %2d, %d flops, %d changes of gate" $chain [llength $members] $gate_changes]
}
puts "Scan: $lockups lockup latches"

# Tie cells
# Synthesis gives a group of constant bits one tie cell. In run D3 one TIELO drove five
# loads over 180 um, and two of them saw 0.337 ns of slew against the limit of 0.32 ns.
# Each load gets a tie cell of its own beside it.
set tie_ports {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} { dict set tie_ports "[$master getName]/[$mterm getName]" 1 }
  }
}
foreach port [dict keys $tie_ports] {
  repair_tie_fanout -separation 1 $port
}

# Electrical repair
# scan_en now reaches every scan flop. It is buffered here under the flow's constraints,
# where it is free, since as one net its slew reached the macro enables that it gates.
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

# Port buffers
# Every port gets a buffer now, while new cells are still cheap to place and route. In run
# C3 seven inputs reached logic directly, and one of them (scan_in[5]) missed hold at an
# SI pin by 3.3 ps, with no way left to add a buffer on the routed database.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
puts "Scan: [llength [bare_ports]] ports without a buffer after buffer_ports"
repair_design

global_connect
write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
