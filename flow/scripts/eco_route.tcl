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

# Every shape of a wire: {rect LAYER x0 y0 x1 y1} or {via VIA x y}, in database units.
# dbWirePathItr gives the paths and vias; the patch rectangles (RECT) come from the encoded
# data, where the router writes each as PATH (layer), X, Y, then RECT and three operands,
# the corners relative to that point (103,331 patches so on F2's routed database).
proc wire_shapes {wire} {
  set tech [[[$wire getBlock] getDataBase] getTech]
  set patches {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 31) != 14} continue
    set start [expr {$i - 3}]
    if {$start < 0 || ([$wire getOpcode $start] & 31) != 0 || ([$wire getOpcode [expr {$i - 2}]] & 31) != 4
        || ([$wire getOpcode [expr {$i - 1}]] & 31) != 5} {
      error "wire_shapes: a patch of net [[$wire getNet] getName] does not follow a path's first point"
    }
    set layer [odb::dbTechLayer_getTechLayer $tech [$wire getData $start]]
    set x [$wire getData [expr {$i - 2}]]
    set y [$wire getData [expr {$i - 1}]]
    lassign [lmap k {0 1 2 3} {$wire getData [expr {$i + $k}]}] dx0 dy0 dx1 dy1
    lappend patches [list rect $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
  }
  return [concat [wire_paths $wire] $patches]
}

proc wire_paths {wire} {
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

# A wire as text, to compare before and after: its encoded data word by word, each opcode
# with its value, and a via named rather than numbered. The shapes that dbWirePathItr gives
# leave out the patch rectangles (RECT), and trial E3's wires lost all of theirs unseen.
proc via_names {block} {
  set names {}
  foreach via [[[$block getDataBase] getTech] getVias] { dict set names tech[$via getId] [$via getName] }
  foreach via [$block getVias] { dict set names block[$via getId] [$via getName] }
  return $names
}
proc wire_text {net vias} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set text {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    set opcode [$wire getOpcode $i]
    set value [$wire getData $i]
    # The low five bits are the operation: 7 a block via, 8 a technology via.
    switch [expr {$opcode & 31}] {
      7 { set value [dict get $vias block$value] }
      8 { set value [dict get $vias tech$value] }
    }
    lappend text "$opcode:$value"
  }
  return [join $text " "]
}

# The box around shapes of wire_shapes' kind: {x0 y0 x1 y1}
proc shapes_box {shapes} {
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
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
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
    lassign [shapes_box $shapes] nx0 ny0 nx1 ny1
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

# Routes the nets of the dict 'nets' (name to net) with every other routed net held, and
# returns the router's violation summary (drc_summary).
proc route_nets {block nets report} {
  set held [hold_nets $block $nets]
  puts "ECO route: [dict size $nets] nets to route, [llength $held] routed nets held"
  clear_access_points $block
  file delete $report
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  release_nets $held
  return [drc_summary $report]
}

# The router does not hold its wires to the corner-to-corner spacing (M2.S.6, M3.S.6) of
# held wires: in trial E4 sign-off found 50 such misses, each between a rerouted net and a
# held one, after the router reported none. So the routed nets are checked again by the
# router's checker with every net a normal routed net. Returns the checker's markers
# between a net of 'nets' and another net: {type layer {net ...} box}.
proc check_nets {block nets report} {
  set shapes {}
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    lappend shapes {*}[wire_paths $wire]
  }
  if {[llength $shapes] == 0} { error "ECO check: no routed net to check" }
  set margin [expr {[$block getDbUnitsPerMicron]}]
  lassign [shapes_box $shapes] x0 y0 x1 y1
  set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  file delete $report
  drt::check_drc -box $box -output_file $report -marker_name eco_check
  if {![file exists $report]} { error "ECO check: the checker wrote no $report" }
  set in [open $report]
  set text [read $in]
  close $in
  set markers {}
  foreach item [regexp -all -inline {violation type:[^\n]*\n[^\n]*srcs:[^\n]*\n[^\n]*bbox[^\n]*} $text] {
    if {![regexp {violation type:\s*([^\n]*)\n[^\n]*srcs:([^\n]*)\n[^\n]*bbox = ([^\n]*) on Layer (\S+)} \
        $item - type srcs where layer]} {
      error "ECO check: unparsed marker in $report: $item"
    }
    set names {}
    set ours 0
    # Split as text: a name keeps its backslashes (bank\[0\]), as getName gives it.
    foreach src [regexp -all -inline {\S+} $srcs] {
      if {![string match net:* $src]} continue
      set name [string range $src 4 end]
      lappend names $name
      if {[dict exists $nets $name]} { set ours 1 }
    }
    # A marker between two nets, one of them routed here, is a new neighbourhood. Markers on
    # one net alone, or between two held nets, come from the routed database as it was: on
    # E4's database the checker gave 471 on held nets alone and 49 between two held nets
    # in the box of the ECO's nets, where the router had reported none (runs/eco_trials.rst).
    if {$ours && [llength [lsort -unique $names]] > 1} {
      lappend markers [list [string trim $type] $layer $names $where]
    }
  }
  if {[llength [regexp -all -inline {violation type:} $text]] != [llength [regexp -all -inline {bbox = } $text]]} {
    error "ECO check: $report has markers without a box"
  }
  return $markers
}

# Stops with the router's violations, if there are any
proc route_errors {counts examples report} {
  set violations 0
  dict for {kind count} $counts { incr violations $count }
  if {$violations == 0} return
  dict for {kind count} $counts { puts "  $count $kind" }
  foreach line $examples { puts "  $line" }
  error "ECO route: $violations router violations; see $report"
}

# The names of the nets that the ECO routes, one a line
proc write_net_list {nets path} {
  set out [open $path w]
  dict for {name net} $nets { puts $out $name }
  close $out
}

proc read_net_list {block path} {
  if {![file exists $path]} { error "ECO route: $path is missing" }
  set in [open $path]
  set nets {}
  foreach name [split [read $in] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "ECO route: $path names net $name, which the database lacks" }
    dict set nets $name $net
  }
  close $in
  return $nets
}
