# Pins and timing-driven global placement

source $::env(FLOW_SCRIPTS)/load.tcl
read_constraints $::env(FLOW_SDC)

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double([$block getDbUnitsPerMicron])}]
set die_height [expr {[$die dy] / double([$block getDbUnitsPerMicron])}]

# Pins by interface
# Each interface is one ordered group, so buses keep their bit order along the edge.
set sides {
  probe_* left  0.30 0.70
  coef_*  right 0.15 0.85
  csr_*   top   0.20 0.80
  *       bottom 0.35 0.65
}
set taken {}
foreach {pattern edge low high} $sides {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name in $taken || ![string match $pattern $name]} continue
    lappend names $name
    lappend taken $name
  }
  set length [expr {$edge in {left right} ? $die_height : $die_width}]
  set region [format "%s:%.3f-%.3f" $edge [expr {$low * $length}] [expr {$high * $length}]]
  set_io_pin_constraint -region $region -group -order -pin_names [lsort -dictionary $names]
}

# The kit's horizontal pin layer, M4, lands on psum0's obstruction at the west edge, so
# west and east pins use M6, which crosses psum0 above it. North and south pins stay on
# the kit's M5, which also clears twid at the north edge.
place_pins -hor_layers M6 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

# Signals route on M2 to M7 and clocks on M4 to M7, which leaves M8 and M9 to the grid.
set_routing_layers -signal M2-M7 -clock M4-M7

# Global placement
global_placement -timing_driven -routability_driven -density 0.60

# Electrical repair
# Without it a gate that the placer pulls far from its load can leave a net with a slew
# of several ns, which shows as a false worst path (1.8 ns on a macro's ce_in).
estimate_parasitics -placement
repair_design

# Legal placement
detailed_placement
check_placement -verbose

write_db $::env(STAGE_OUT)
