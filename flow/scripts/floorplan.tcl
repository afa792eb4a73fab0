# Outline, macro placement and keep-outs

source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# Macros by role
# Instances are found by master and by one component of their hierarchical name.
set roles {
  psum0 fakeram7_2048x39  psum1 fakeram7_2048x39
  wbuf0 fakeram_256x128   wbuf1 fakeram_256x128
  wbuf2 fakeram_256x128   wbuf3 fakeram_256x128
  twid  fakeram7_256x32
}
dict for {role master_name} $roles {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {$role in [split [$inst getName] "./"]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name named $role, found [llength $found]"
  }
  set instance($role) [lindex $found 0]
}
foreach master_name {fakeram7_2048x39 fakeram_256x128 fakeram7_256x32} {
  set master [[ord::get_db] findMaster $master_name]
  set width($master_name) [expr {double([$master getWidth]) / $dbu}]
  set height($master_name) [expr {double([$master getHeight]) / $dbu}]
}
set psum_width $width(fakeram7_2048x39)
set psum_height $height(fakeram7_2048x39)
set wbuf_width $width(fakeram_256x128)
set wbuf_height $height(fakeram_256x128)
set twid_width $width(fakeram7_256x32)
set twid_height $height(fakeram7_256x32)

# Areas from synthesis
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.56
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Core height
# The buffer columns stack two macros from the south edge. The csr strip above them
# must be at least 14 um tall, or the keep-out rule below would block it whole.
set minimum_band 14.0
set stack_top [expr {[snap_up $wbuf_height $row_height] + $wbuf_height}]
set stack_top [expr {max($stack_top, $psum_height)}]
set core_height [snap_up [expr {$stack_top + $minimum_band}] $row_height]

# Core width
# West to east: psum0, the accumulator channel, psum1, the left buffer column, the
# butterfly channel, the right buffer column and the east band. The butterfly channel
# takes what the area leaves, since it is the part that scales with BUTTERFLIES.
set accumulator_channel 22.0
set east_band 34.0
set fixed_width [expr {2 * $psum_width + $accumulator_channel + 2 * $wbuf_width + $east_band}]
set minimum_channel [expr {$twid_width + 2 * $minimum_band}]
set core_width [snap_up [expr {max($core_area / $core_height, $fixed_width + $minimum_channel)}] $site_width]
if {$core_width / $core_height > 1.2} {
  set core_height [snap_up [expr {sqrt($core_area / 1.2)}] $row_height]
  set core_width [snap_up [expr {$core_area / $core_height}] $site_width]
}
# Outline of the RTL freeze (commit f2b54e0): 3,708 sites by 675 rows. The sizing above
# must land within 1% of it, or the freeze's outline has to be revisited.
set frozen_width [expr {3708 * $site_width}]
set frozen_height [expr {675 * $row_height}]
if {abs($core_width - $frozen_width) > 0.01 * $frozen_width
    || abs($core_height - $frozen_height) > 0.01 * $frozen_height} {
  error [format "core %.2f x %.2f um from synthesis is over 1%% from the frozen %.2f x %.2f um" \
    $core_width $core_height $frozen_width $frozen_height]
}
puts [format "Floorplan: sized at %.2f x %.2f um, frozen at %.2f x %.2f um" \
  $core_width $core_height $frozen_width $frozen_height]
set core_width $frozen_width
set core_height $frozen_height
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%, aspect %.3f" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {max($core_width, $core_height) / min($core_width, $core_height)}]]

# The die is 1.08 um wider than the core on every side (four rows, thirty M1 tracks),
# so that the outer followpins and their vias lie whole inside it.
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Macro positions
set psum1_x [snap_up [expr {$psum_width + $accumulator_channel}] $site_width]
set left_column_x [snap_up [expr {$psum1_x + $psum_width}] $site_width]
set upper_y [snap_up $wbuf_height $row_height]
set right_column_x [expr {floor(($core_width - $east_band - $wbuf_width) / $site_width) * $site_width}]
set channel_west [expr {$left_column_x + $wbuf_width}]
set channel_center [expr {($channel_west + $right_column_x) / 2.0}]
set twid_x [expr {round(($channel_center - $twid_width / 2.0) / $site_width) * $site_width}]
set twid_y [expr {floor(($core_height - $twid_height) / $row_height) * $row_height}]
puts [format "Floorplan: butterfly channel %.2f um, east band %.2f um" \
  [expr {$right_column_x - $channel_west}] [expr {$core_width - $right_column_x - $wbuf_width}]]

# Pins face the logic they serve: psum0 and the left column east, psum1 and the right column west.
set placements [list \
  psum0 0 0 MY \
  psum1 $psum1_x 0 R0 \
  wbuf2 $left_column_x 0 MY \
  wbuf0 $left_column_x $upper_y MY \
  wbuf3 $right_column_x 0 R0 \
  wbuf1 $right_column_x $upper_y R0 \
  twid $twid_x $twid_y R0]
foreach {role x y orientation} $placements {
  set location [list [expr {$margin + $x}] [expr {$margin + $y}]]
  place_macro -macro_name [$instance($role) getName] -location $location -orientation $orientation -exact
  $instance($role) setPlacementStatus FIRM
}

# Pins on tracks
# The macros' pins are 24 nm squares on M4 at a pitch of 0.528 um, eleven M4 tracks. On the
# row grid they lie between tracks (DRT-0418) or 6 nm off one (DRT-0419), and detailed
# routing found no path into twid's (DRT-0255). Each macro moves to the nearer track
# position, south on a tie, but north where south would leave the core. The upper buffer
# macros thus keep the csr strip above them at 14 um.
set m4 [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_step
foreach {role x y orientation} $placements {
  set inst $instance($role)
  set centres {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    lappend centres [expr {(([$box yMin] + [$box yMax]) / 2 - $track_origin) % $track_step}]
  }
  set residues [lsort -unique -integer $centres]
  if {[llength $residues] != 1} {
    error "[$inst getName]: pins lie at [llength $residues] offsets from the M4 tracks"
  }
  set residue [lindex $residues 0]
  set south [expr {-$residue}]
  set north [expr {($track_step - $residue) % $track_step}]
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {$residue == 0} {
    set shift 0
  } elseif {-$south <= $north && [$box yMin] + $south >= [$core yMin]} {
    set shift $south
  } else {
    set shift $north
  }
  if {[$box yMin] + $shift < [$core yMin] || [$box yMax] + $shift > [$core yMax]} {
    error "[$inst getName] cannot reach an M4 track inside the core"
  }
  lassign [$inst getLocation] lx ly
  $inst setPlacementStatus PLACED
  $inst setLocation $lx [expr {$ly + $shift}]
  $inst setPlacementStatus FIRM
  puts [format "Floorplan: %s moved %d nm onto the M4 tracks" $role $shift]
}

# Keep-outs
# A gap under 14 um between a macro and the core edge or another macro is blocked to
# placement, since its rows would get no tap cells.
set boxes {}
foreach role [dict keys $roles] {
  set box [$instance($role) getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core_rect [$block getCoreArea]
set core_box [list [$core_rect xMin] [$core_rect yMin] [$core_rect xMax] [$core_rect yMax]]
set limit [expr {round($minimum_band * $dbu)}]
set blockages 0
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  # nearest edge or macro on each side
  set west [lindex $core_box 0]
  set east [lindex $core_box 2]
  set south [lindex $core_box 1]
  set north [lindex $core_box 3]
  foreach other $boxes {
    if {$other eq $box} continue
    lassign $other ox0 oy0 ox1 oy1
    if {$oy0 < $y1 && $oy1 > $y0} {
      if {$ox1 <= $x0} { set west [expr {max($west, $ox1)}] }
      if {$ox0 >= $x1} { set east [expr {min($east, $ox0)}] }
    }
    if {$ox0 < $x1 && $ox1 > $x0} {
      if {$oy1 <= $y0} { set south [expr {max($south, $oy1)}] }
      if {$oy0 >= $y1} { set north [expr {min($north, $oy0)}] }
    }
  }
  set gaps [list \
    [list [expr {$x0 - $west}] $west $y0 $x0 $y1] \
    [list [expr {$east - $x1}] $x1 $y0 $east $y1] \
    [list [expr {$y0 - $south}] $x0 $south $x1 $y0] \
    [list [expr {$north - $y1}] $x0 $y1 $x1 $north]]
  foreach gap $gaps {
    lassign $gap size gx0 gy0 gx1 gy1
    if {$size > 0 && $size < $limit && ![info exists blocked([list $gx0 $gy0 $gx1 $gy1])]} {
      set blocked([list $gx0 $gy0 $gx1 $gy1]) 1
      odb::dbBlockage_create $block $gx0 $gy0 $gx1 $gy1
      incr blockages
      puts [format "Floorplan: keep-out %.3f %.3f %.3f %.3f" \
        [expr {$gx0 / double($dbu)}] [expr {$gy0 / double($dbu)}] [expr {$gx1 / double($dbu)}] [expr {$gy1 / double($dbu)}]]
    }
  }
}
puts "Floorplan: $blockages keep-outs"

write_db $::env(STAGE_OUT)
