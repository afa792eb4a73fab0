# Slow-corner libraries and the previous stage's database

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

source $platform_dir/liberty_suppressions.tcl

# LVT is read first, so that its units (ps, fF) are the session's
foreach flavour {LVT RVT SLVT} {
  foreach group {INVBUF AO OA SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] 0]
  }
}
foreach ram {fakeram7_2048x39 fakeram_256x128 fakeram7_256x32} {
  read_liberty $lib_dir/$ram.lib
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
