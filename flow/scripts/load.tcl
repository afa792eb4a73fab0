# Slow-corner libraries and the previous stage's database

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

source $platform_dir/liberty_suppressions.tcl

# LVT is read first, so that its units (ps, fF) are the session's. FLOW_CORNERS = "slow fast"
# loads the FF libraries as a second corner, for the repairs after the clock tree.
set lib_sets {
  SS {AO 211120 .gz OA 211120 .gz SIMPLE 211120 .gz INVBUF 220122 .gz SEQ 220123 {}}
  FF {AO 211120 .gz OA 211120 .gz SIMPLE 211120 .gz INVBUF 220122 .gz SEQ 220123 {}}
}
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set tag [dict get {slow SS fast FF} $corner]
  set corner_arg [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach flavour {LVT RVT SLVT} {
    foreach {group date suffix} [dict get $lib_sets $tag] {
      read_liberty {*}$corner_arg $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${date}.lib$suffix
    }
  }
  # The SRAMs have one view, which serves both corners with the SDC's 10% derate.
  foreach ram {fakeram7_2048x39 fakeram_256x128 fakeram7_256x32} {
    read_liberty {*}$corner_arg $lib_dir/$ram.lib
  }
}

read_db $::env(STAGE_IN)
source $platform_dir/setRC.tcl

# Cells kept out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# Constraints, with any warning while reading them (an object that matches nothing) fatal
proc read_constraints {path} {
  utl::teeStringBegin
  read_sdc $path
  set log [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $log warning]} {
    error "$path: $warning"
  }
}

# Hold repair with delay cells
# The HB cells fall under the *xp* pattern above, which keeps weak drivers out of the
# other repairs, but they suit hold repair: at FF an HB4xp67 gives about 2.5 times the
# delay of a BUFx2 on 1.4 times its area. They are let in for hold repair alone, and
# not in SLVT, which counts against the specification's share.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -verbose
  set_dont_use $delay_cells
}
