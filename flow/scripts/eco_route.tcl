# Detailed routing of an ECO's changed nets alone, on a routed database
#
# detailed_route on a routed database routes every net again from its guides: the router
# alone on C3's unchanged database took the whole first pass, and on D3 with 24 new cells
# it held 22.3 GB at 20% of that pass (runs/eco_trials.rst). Here every routed net that the
# ECO did not change is held: its wire is detached, its shapes become fixed special wiring
# that the router routes around, and its guides are set aside. The router then connects
# only the changed nets, and each held net gets its own wire back. The stage's comparison
# found every held wire unchanged in trial E3, but sign-off found Min_Area and V1 enclosure
# misses on held nets there (runs/eco_trials.rst): not yet clean.

# Every shape of a wire: {rect LAYER x0 y0 x1 y1} or {via VIA x y}, in database units
proc wire_shapes {wire} {
  set shapes {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      if {[$shape isVia]} {
        set point [$pshape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# A wire as text, to compare before and after
proc wire_text {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set text {}
  foreach shape [wire_shapes $wire] {
    lassign $shape kind object
    lappend text [list $kind [$object getName] {*}[lrange $shape 2 end]]
  }
  return [join $text ";"]
}

# Nets whose wires on the lowest layers cross a box: those that would block a changed
# cell's pins. boxes: {x0 y0 x1 y1} in database units.
proc nets_over_boxes {block boxes layers} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [wire_shapes $wire]
    set xs {}
    set ys {}
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lappend xs [lindex $shape 2]
        lappend ys [lindex $shape 3]
      } else {
        lappend xs [lindex $shape 2] [lindex $shape 4]
        lappend ys [lindex $shape 3] [lindex $shape 5]
      }
    }
    set nx0 [tcl::mathfunc::min {*}$xs]
    set nx1 [tcl::mathfunc::max {*}$xs]
    set ny0 [tcl::mathfunc::min {*}$ys]
    set ny1 [tcl::mathfunc::max {*}$ys]
    set near 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$nx0 <= $x1 && $nx1 >= $x0 && $ny0 <= $y1 && $ny1 >= $y0} {
        set near 1
        break
      }
    }
    if {!$near} continue
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via x y
        set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        set sx0 $x; set sy0 $y; set sx1 $x; set sy1 $y
      } else {
        lassign $shape - layer sx0 sy0 sx1 sy1
        set names [list [$layer getName]]
      }
      set low 0
      foreach name $names {
        if {$name in $layers} { set low 1 }
      }
      if {!$low} continue
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$sx0 <= $x1 && $sx1 >= $x0 && $sy0 <= $y1 && $sy1 >= $y0} {
          dict set found [$net getName] $net
          break
        }
      }
      if {[dict exists $found [$net getName]]} break
    }
  }
  return $found
}

# Holds every routed signal net that is not in the dict 'rerouted'. Returns what
# release_nets needs to give each one its wire and guides back.
proc hold_nets {block rerouted} {
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[dict exists $rerouted [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $shape - layer x0 y0 x1 y1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    # The router reads the guides of special nets too (DRT-0218 on a held net), and
    # destroys any wire that a special net still has.
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $guides]
  }
  return $held
}

proc release_nets {held} {
  foreach item $held {
    lassign $item net wire guides
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "ECO route: held net [$net getName] was given a wire by the router"
    }
    $wire attach $net
    foreach g $guides {
      lassign $g layer via_layer box congested to_term jumper
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      if {$to_term} { $guide setIsConnectedToTerm 1 }
      if {$jumper} { $guide setIsJumper 1 }
    }
  }
}

# The routed database keeps the pin access points of the last detailed route. With held
# nets and those points kept, the router ended in "Error: out of memory" (signal 6) after
# routing one buffer's nets clean on F2's database; with them cleared it finished, and
# it computes them again.
proc clear_access_points {block} {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          set count [llength [$mpin getPinAccess]]
          for {set i 0} {$i < $count} {incr i} { $mpin clearPinAccess $i }
        }
      }
    }
  }
  foreach point [$block getAccessPoints] { odb::dbAccessPoint_destroy $point }
}

# The router's violation report, counted by type and layer, with the nets of the first few
proc drc_summary {path} {
  if {![file exists $path]} { return {} }
  set in [open $path]
  set text [read $in]
  close $in
  set counts {}
  set examples {}
  foreach block [regexp -all -inline {violation type:[^\n]*\n(?:[^\n]*\n)*?\s*bbox[^\n]*} $text] {
    regexp {violation type:\s*([^\n]*)} $block - type
    set layer ?
    regexp {on Layer\s+(\S+)} $block - layer
    dict incr counts "[string trim $type] on $layer"
    if {[llength $examples] < 5} {
      regexp {srcs:\s*([^\n]*)} $block - srcs
      regexp {bbox = ([^\n]*?) on} $block - box
      lappend examples "[string trim $type] on $layer at $box: $srcs"
    }
  }
  return [list $counts $examples]
}
