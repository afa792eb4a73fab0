# Worst setup and hold by clock at both corners, for the stage logs

proc slack_summary {label} {
  puts "$label:"
  foreach corner {slow fast} {
    puts "Corner $corner"
    report_checks -path_delay max -corner $corner -group_path_count 1 -format end -digits 1
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end -digits 1
  }
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -min -digits 1
}

# Ports that meet logic directly: an input whose net reaches a cell other than a buffer,
# delay cell or inverter, or an output driven by one. Tie cells on constant outputs count
# as buffered. Run D1 counted a hold repair's delay cell as logic, and each repair then put
# one more buffer in front of it, up to three on coef_in_tdata[18].
proc bare_ports {} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set direction [$bterm getIoType]
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      set facing [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {$facing && ![regexp {^(BUF|HB|INV|TIE)} $master]} {
        lappend bare $bterm
        break
      }
    }
  }
  return $bare
}

# A repair can take a port's buffer away, which sign-off's electrical check does not
# allow. Each such port gets a buffer again beside its pin.
proc buffer_bare_ports {label} {
  set bare [bare_ports]
  foreach bterm $bare {
    set box [$bterm getBBox]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] \
      -buffer_name port_buffer_ -net_name port_buffer_net_ \
      -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  puts "$label: [llength $bare] ports had lost their buffer and got a new one"
}

# Port buffers, held out of setup repair
# In run D1 the repair after the tree took the buffers off 197 ports, and they went back
# unrepaired. Holding them as they are lets the repair size and buffer around them. Hold
# repair must not see them held: it then tries to buffer the port net with no load left
# and stops (RSZ-3009 on probe_tlast in run D2).
proc port_buffer_cells {} {
  set cells {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} { lappend cells [get_cells [$inst getName]] }
    }
  }
  return $cells
}
