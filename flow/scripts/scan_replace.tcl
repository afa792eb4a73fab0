# Scan flops in place of plain flops

source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

# Every flop becomes the LVT scan flop of the same drive and clock edge. Both keep QN,
# so D to QN keeps its polarity and the scan path from SI inverts too.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_[A-Z]+$} $master_name -> edge drive]} {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![regexp {^(ICG|SDF|DHL|DLL)} $master_name]} {
      error "[$inst getName] ($master_name) has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_L]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}
puts "Scan: $swapped flops replaced"

write_db $::env(STAGE_OUT)
