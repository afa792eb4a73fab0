# Tap cells and the power grid

source $::env(FLOW_SCRIPTS)/load.tcl

# Tap cells
# Rows stop 2 um short of every macro, which is also the macros' placement halo.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, strap pairs on M5 (vertical) and M6 (horizontal) every 5.4 um, M7
# straps every 6.75 um alternating VDD and VSS, and the top straps on M8 and M9. Each layer
# joins only the next, so no via stack needs an intermediate pad: a stack from M5 to M8
# left 1.6 um M6 pads, which break M6's 640 nm maximum width. The M6 to M7 and M8 to M9
# via arrays take cut pitches that keep their cuts 45 nm and more apart.
# M8 and M9 carry no signals, so their straps alternate every 4.167 um. With the bump map
# of the integration notes, every 16 um pad then covers two M9 and two M8 straps of its own
# rail. Moving these straps moves the feed points too (scripts/power_sources.py).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 6.206 -pitch 13.5 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.567 -pitch 8.334 -offset 1.537
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.567 -pitch 8.334 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# The core's M5 straps cross the macros and drop onto their M4 supply bars.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# The platform leaves M8 and M9 without resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Every supply pin on a net, and each net one connected grid
set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Grid: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUT)
