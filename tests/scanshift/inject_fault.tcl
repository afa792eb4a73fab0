# Copy of a placed database with one scan fault, to show that run.sh fails on it
#   FAULT=scan_enable  a chain flop's SE tied low, so it captures D during shift
#   FAULT=cut          a chain flop's SI taken from the wrong chain
#   FAULT=sram_enable  the twiddle RAM's chip enable driven from scan_en

source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set fault $::env(FAULT)

# Flops of a chain from scan_in, traced back from scan_out through buffers and lockup latches
proc chain_flops {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  while {[$net getName] ne "scan_in\[$chain\]"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "chain $chain: [$net getName] has no driver" }
    switch -glob [[$driver getMaster] getName] {
      SDFH* { set flops [linsert $flops 0 $driver]; set input SI }
      DLL* { set input D }
      default { set input A }
    }
    set net [[$driver findITerm $input] getNet]
  }
  return $flops
}
proc chain_flop {chain position} {
  return [lindex [chain_flops $chain] $position]
}

# Middle flop of chain 5
set victim [chain_flop 5 276]
puts "Fault $fault at [$victim getName]"

switch $fault {
  scan_enable {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] fault_tie]
    set low [odb::dbNet_create $block fault_low]
    [$tie findITerm L] connect $low
    [$victim findITerm SE] disconnect
    [$victim findITerm SE] connect $low
  }
  cut {
    set other [chain_flop 6 100]
    [$victim findITerm SI] disconnect
    [$victim findITerm SI] connect [[$other findITerm QN] getNet]
  }
  sram_enable {
    set ram [$block findInst twid.ram]
    set enable [[[$block findBTerm scan_en] getNet] getName]
    [$ram findITerm ce_in] disconnect
    [$ram findITerm ce_in] connect [$block findNet $enable]
  }
}

write_db $::env(STAGE_OUT)
