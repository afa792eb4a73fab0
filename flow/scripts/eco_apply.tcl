# Threshold swaps that eco.tcl chose, made on the routed database with odb alone
#
# Each line of swaps.txt names an instance and its new master, a flavour of the same cell
# with the same outline and pins, so every wire stays as routed.

if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) ni {0 ""}} {
  puts "ECO apply: ECO_REROUTE is set, and eco.tcl wrote the database itself"
  exit
}

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set path $::env(STAGE_REPORTS)/swaps.txt
if {![file exists $path]} {
  error "$path is missing: eco.tcl wrote no swaps"
}

set in [open $path]
set count 0
foreach line [split [read $in] \n] {
  if {[string trim $line] eq ""} continue
  # Names keep their backslashes (butterflies\[0\]), so the line is split as text, not as a list.
  set space [string last " " $line]
  set name [string range $line 0 [expr {$space - 1}]]
  set master_name [string range $line [expr {$space + 1}] end]
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "swaps.txt: no instance $name or master $master_name"
  }
  set old [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(R|L|SL)$} $old {} old_base
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} new_base
  if {$old_base ne $new_base} {
    error "swaps.txt: $name would change from $old to $master_name, not a flavour of the same cell"
  }
  if {![$inst swapMaster $master]} {
    error "swapMaster failed on $name"
  }
  incr count
}
close $in
puts "ECO apply: $count threshold swaps"
write_db $::env(STAGE_OUT)
