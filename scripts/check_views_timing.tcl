# Port timing of the routed block at one corner, for scripts/check_views.py

source $::env(FLOW_SCRIPTS)/load.tcl
if {[llength $corners] != 1} {
  error "load exactly one corner, not $corners"
}

# Constraints and parasitics
# The SDC is read before the tree counts as built, so that its port delays name clocks
# only. The figures below are taken from the port's own arrival, whatever its delay.
read_constraints $::env(CHECK_SDC)
set loads $::env(CHECK_LOADS)
set_load [lindex $loads 0] [all_outputs]
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

# write_timing_model leaves out derates and uncertainty, so the comparison does too.
unset_timing_derate

set clock_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] [get_name $clock]
  }
}

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

# Worst constraint that an input port sees at the registers of one clock, from the
# arrival at the port: data delay plus setup, less the capture clock's latency, or the
# latency plus hold, less the data delay.
proc input_constraint {port clock edge side} {
  set worst ""
  foreach end [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
                 -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {![$end is_check]} continue
    set path [$end path]
    set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
    if {$side eq "max"} {
      set value [expr {$delay + [$end margin] - [$end target_clk_delay]}]
    } else {
      set value [expr {[$end target_clk_delay] + [$end margin] - $delay}]
    }
    if {$worst eq "" || $value > $worst} { set worst $value }
  }
  return $worst
}

# Arrival at an output port from the launching clock's edge
proc output_arrival {port clock edge side} {
  set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] \
              -path_delay $side -group_path_count 1 -endpoint_path_count 1 -unconstrained]
  if {![llength $ends]} { return "" }
  return [[[lindex $ends 0] path] arrival]
}

# Clock latency, min and max, from report_clock_latency
proc clock_latency {clock} {
  sta::redirect_string_begin
  report_clock_latency -clock [get_clocks $clock] -digits 3
  set text [sta::redirect_string_end]
  set found {}
  set edge ""
  foreach line [split $text \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} { set edge $from }
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> low high] && $edge ne ""} {
      dict set found $edge [list $low $high]
    }
  }
  return $found
}

set out [open $::env(CHECK_OUT) w]
set asked {}
set outputs {}
set file [open $::env(CHECK_ARCS)]
foreach line [split [read $file] \n] {
  if {[llength $line] == 0} continue
  lassign $line kind port clock_port
  dict set asked $port 1
  if {$kind eq "output"} {
    lappend outputs $port $clock_port
    continue
  }
  if {$kind eq "latency"} {
    if {![dict exists $clock_of $port]} {
      puts $out "missing latency $port"
      continue
    }
    dict for {edge range} [clock_latency [dict get $clock_of $port]] {
      puts $out "latency $port $edge [join $range { }]"
    }
    continue
  }
  if {![dict exists $clock_of $clock_port]} {
    puts $out "missing clock $clock_port"
    continue
  }
  set clock [dict get $clock_of $clock_port]
  foreach edge {rise fall} {
    foreach {check side} {setup max hold min} {
      set value [input_constraint $port $clock $edge $side]
      puts $out [expr {$value eq "" ? "missing $check $port $clock_port $edge" : "$check $port $clock_port $edge [ps $value]"}]
    }
  }
}
close $file

# Clock-to-output at each load asked for
# A port load set after the parasitics is timed wrongly until they are read again.
foreach load $loads {
  set_load $load [all_outputs]
  read_spef $::env(CHECK_SPEF)
  foreach {port clock_port} $outputs {
    if {![dict exists $clock_of $clock_port]} {
      puts $out "missing clock $clock_port"
      continue
    }
    set clock [dict get $clock_of $clock_port]
    foreach edge {rise fall} {
      set late [output_arrival $port $clock $edge max]
      set early [output_arrival $port $clock $edge min]
      puts $out [expr {$late eq "" ? "missing output $port $clock_port $edge" : "output $port $clock_port $edge $load [ps $late] [ps $early]"}]
    }
  }
}

# Ports that the model has no arc for, but which the block times
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  if {[dict exists $asked $name]} continue
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay min_max -group_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay min_max -group_path_count 1]
  }
  foreach end $ends {
    if {[$end is_check] || [$end is_output_delay]} {
      puts $out "timed $name"
      break
    }
  }
}
close $out
puts "Port timing written to $::env(CHECK_OUT)"
