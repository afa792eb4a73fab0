# One hand-off view of the final database

source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set kind $::env(VIEW_KIND)
set out $::env(VIEW_OUT)
file mkdir [file dirname $out]

# A timing view is written with one corner loaded. With both, the fast model took the
# slow corner's clock-to-output.
if {$kind in {liberty sdc} && [llength $corners] != 1} {
  error "$kind view: load exactly one corner, not $corners"
}

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Parasitics and constraints for the timing views
# The port budgets count from the tree's mean arrival, which the SDC measures only once
# ::clock_tree_built is set.
if {$kind in {liberty sdc}} {
  if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
  } elseif {$routed} {
    error "$::env(STAGE_IN) is routed: give its extracted parasitics in VIEW_SPEF"
  } else {
    puts "Views: no detailed routing, parasitics estimated from placement"
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_constraints $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]

  # A port load set after the parasitics is timed wrongly until they are read again.
  if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
  }
}

switch $kind {
  lef {
    # Each layer that the block uses becomes one obstruction over the whole outline, so
    # the chip routes nothing across it. The pins, the M9 supply straps among them, are
    # listed on top of it.
    write_abstract_lef -bloat_occupied_layers $out
  }
  netlist {
    # Taps, fill and decaps carry no logic, so the netlist for simulation and timing
    # leaves them out.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $out
  }
  spef {
    if {!$routed} {
      error "$::env(STAGE_IN) has no detailed routing, so there is nothing to extract"
    }
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $out

    # write_spef only warns when extraction found nothing.
    if {![file exists $out] || [file size $out] == 0} {
      error "no SPEF written from $::env(STAGE_IN)"
    }
  }
  liberty {
    # An input driving cell would go into every arc from that port, and an output load
    # into every output table.
    write_sdc -no_timestamp $out.sdc
    set file [open $out.sdc]
    set written [read $file]
    close $file
    file delete $out.sdc
    if {[string match *set_driving_cell* $written]} {
      error "$::env(VIEW_SDC) sets a driving cell on the inputs"
    }
    foreach {line load} [regexp -all -inline -line {^set_load\s+(?:-\S+\s+)*([-0-9.eE+]+)\s.*$} $written] {
      if {$load != 0} {
        error "$::env(VIEW_SDC) sets a port load: $line"
      }
    }

    check_setup -verbose > $out.check_setup
    if {[file size $out.check_setup] > 0} {
      error "check_setup: [exec head -5 $out.check_setup]"
    }
    file delete $out.check_setup
    write_timing_model -library_name peq_solver_[dict get {slow ss fast ff} $corners] -cell_name peq_solver $out
  }
  sdc {
    write_sdc -no_timestamp -digits 3 $out
  }
  default {
    error "VIEW_KIND $kind: expected lef, netlist, spef, liberty or sdc"
  }
}

puts "Views: $kind written to $out"
