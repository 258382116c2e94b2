# Macro row along the north edge, channel reservations and the M7 band
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Memories by master
set line_buffers {}
set statistics {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend line_buffers $inst }
    fakeram7_128x64 { lappend statistics $inst }
  }
}
if {[llength $line_buffers] != 7 || [llength $statistics] != 1} {
  error "macros: expected 7 line buffers and 1 statistics memory, found [llength $line_buffers] and [llength $statistics]"
}
set named {}
foreach inst $line_buffers {
  lappend named [list [$inst getName] $inst]
}
set line_buffers [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]

set macro_width [expr {double([[[lindex $line_buffers 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $line_buffers 0] getMaster] getHeight]) / $dbu}]
set statistics_width [expr {double([[[lindex $statistics 0] getMaster] getWidth]) / $dbu}]
set statistics_height [expr {double([[[lindex $statistics 0] getMaster] getHeight]) / $dbu}]

# Channel widths. A shared channel takes the hold buffers of two macros' 138 inputs (four or five
# cells each, about 120 um2) at half density, plus a keep-out of one um on each macro.
set shared_channel 10.0
set own_channel 7.0

# Macro corners go on a 2.16 um grid, where rows (0.27) and M4 tracks (0.048) meet, so that the
# pins on the macros' west edges lie on M4 tracks in both orientations.
proc on_grid {value {up 0}} {
  set grid 2.16
  if {$up} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
  }
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Groups from west to east. Each member is {instance orientation x_offset}.
set pairs {}
foreach {west east} [lrange $line_buffers 0 5] {
  lappend pairs [list [list $west MY 0.0] [list $east R0 [expr {$macro_width + $shared_channel}]]]
}
# The seventh line buffer closes the row with its pins facing east, into the free area.
set last [list [list [lindex $line_buffers 6] MY 0.0]]
set groups [concat $pairs [list $last]]
set group_widths [list [expr {2 * $macro_width + $shared_channel}] [expr {2 * $macro_width + $shared_channel}] \
  [expr {2 * $macro_width + $shared_channel}] [expr {$own_channel + $macro_width}]]

# The statistics memory takes the north-west corner with its pins facing east.
set statistics_x [on_grid $core_x0]
set statistics_y [on_grid [expr {$core_y1 - $statistics_height}]]
place_macro -macro_name [[lindex $statistics 0] getName] -location [list $statistics_x $statistics_y] -orientation MY

# The line buffer groups stand back to back from one channel east of the statistics memory, so
# that the macro row leaves no sliver of row between them, which the power grid would not reach.
# The rest of the row's width, east of the last group, joins the free area below the row. (With
# the groups spread evenly, the placer filled the gaps between them with logic whose nets could
# only leave over the macros, on M5 and M6, and global routing overflowed at the gaps' feet.)
set start [expr {$statistics_x + $statistics_width + $own_channel}]
set used [tcl::mathop::+ {*}$group_widths]
if {$start + $used + 2.16 * [llength $line_buffers] > $core_x1} {
  error "macros: the macro row needs [format %.1f [expr {$start + $used + 2.16 * [llength $line_buffers] - $core_x0}]] um of [format %.1f [expr {$core_x1 - $core_x0}]]"
}
set y [on_grid [expr {$core_y1 - $macro_height}]]
set x [on_grid $start 1]
foreach group $groups {
  set group_x $x
  foreach member $group {
    lassign $member inst orientation offset
    set member_x [expr {$offset == 0.0 ? $group_x : [on_grid [expr {$group_x + $offset}] 1]}]
    place_macro -macro_name [$inst getName] -location [list $member_x $y] -orientation $orientation
    set x [expr {max($x, $member_x + [[$inst getMaster] getWidth] / double($dbu))}]
  }
}
foreach inst [concat $line_buffers $statistics] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "macros: [$inst getName] lies outside the core"
  }
}

# Channels in front of the pins are kept for hold and repair buffers. A soft blockage keeps global
# placement's logic out, while the legalizer may still put buffers there.
proc channel {x0 y0 x1 y1} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
foreach inst [concat $line_buffers $statistics] {
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] eq "R0"} {
    channel [expr {$x0 - $own_channel}] $y0 $x0 $y1
  } else {
    channel $x1 $y0 [expr {$x1 + $own_channel}] $y1
  }
}

# The rest of the macro row is kept free of logic as well, so that global placement puts the
# line store's read and write crossbar below the row, where every memory's channel opens. Logic
# placed in the pocket under the statistics memory or east of the last group reached the channels
# only over the macros, and its nets were routed round them.
set row_y0 [expr {$y - 1.0}]
channel $core_x0 $row_y0 $core_x1 $core_y1

# Reserved M7 tracks, with no block shape on M7 in the middle third of the width
set band_x0 [expr {[$die xMin] + [$die dx] / 3}]
set band_x1 [expr {[$die xMin] + 2 * [$die dx] / 3}]
odb::dbObstruction_create $block [$tech findLayer M7] $band_x0 [$die yMin] $band_x1 [$die yMax]
