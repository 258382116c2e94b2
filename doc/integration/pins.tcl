# Outline, pins, supply pins, M7 band and north edge of one routed database (INTEGRATION_DB), for
# the integration notes. Any fault in what the notes rely on ends in "pins: FAIL" and exit 1.
read_db $::env(INTEGRATION_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set m7 [$tech findLayer M7]

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "pins: FAIL $message"
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Outline
puts "pins: database [file tail [file dirname $::env(INTEGRATION_DB)]]/[file tail $::env(INTEGRATION_DB)]"
puts "pins: die ([um [$die xMin]], [um [$die yMin]]) to ([um [$die xMax]], [um [$die yMax]]), [um [$die dx]] x [um [$die dy]] um"
puts "pins: core ([um [$core xMin]], [um [$core yMin]]) to ([um [$core xMax]], [um [$core yMax]]), [um [$core dx]] x [um [$core dy]] um"
puts "pins: core inset west [um [expr {[$core xMin] - [$die xMin]}]] east [um [expr {[$die xMax] - [$core xMax]}]]\
 south [um [expr {[$core yMin] - [$die yMin]}]] north [um [expr {[$die yMax] - [$core yMax]}]] um"

# Routing layers and the first track pattern of each in its own direction
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set direction [string tolower [$layer getDirection]]
  set grid [$block findTrackGrid $layer]
  set tracks "no tracks"
  if {$grid ne "NULL"} {
    if {$direction eq "vertical"} {
      lassign [$grid getGridPatternX 0] origin count step
      set patterns [$grid getNumGridPatternsX]
    } else {
      lassign [$grid getGridPatternY 0] origin count step
      set patterns [$grid getNumGridPatternsY]
    }
    set tracks "tracks from [um $origin] at [um $step] um, $patterns patterns"
  }
  puts "pins: layer [$layer getName] $direction, width [um [$layer getWidth]] um, $tracks"
}
foreach name {M8 M9} {
  if {[$tech findLayer $name] ne "NULL"} {
    fail "the technology has $name"
  }
}

# Memories
set top_macro 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set top_macro [expr {max($top_macro, [$box yMax])}]
  puts "pins: macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient]\
 x [um [$box xMin]]..[um [$box xMax]] y [um [$box yMin]]..[um [$box yMax]]"
}
puts "pins: highest macro edge [um $top_macro] um, [um [expr {[$die yMax] - $top_macro}]] um below the north edge"

# Signal pins: side, group, layer and box
proc side_of {box} {
  global die
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return none
}

proc group_of {name} {
  foreach {pattern group} {cur_* cur_* prev_* prev_* out_* out_* reg_* reg_* scan_in* scan_in scan_out* scan_out
                           scan_en scan_en clk_* clocks rst_* resets} {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return other
}

set pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    fail "$name has [llength $boxes] pin shapes"
    continue
  }
  set box [lindex $boxes 0]
  set side [side_of $box]
  if {$side in {none north}} {
    fail "$name lies on the $side edge"
    continue
  }
  if {$side in {west east}} {
    set position [expr {([$box yMin] + [$box yMax]) / 2}]
    set along [$box getDY]
    set depth [$box getDX]
  } else {
    set position [expr {([$box xMin] + [$box xMax]) / 2}]
    set along [$box getDX]
    set depth [$box getDY]
  }
  dict lappend pins "$side [group_of $name]" [list $position $name [[$box getTechLayer] getName] $along $depth]
}

puts "pins: side   group     count  layer  from      to         width  depth  least step (um)"
set count 0
foreach side {west east south} {
  set everything {}
  foreach key [lsort [dict keys $pins "$side *"]] {
    set entries [lsort -integer -index 0 [dict get $pins $key]]
    lappend everything {*}$entries
    set layers [lsort -unique [lmap entry $entries {lindex $entry 2}]]
    set widths [lsort -unique [lmap entry $entries {um [lindex $entry 3]}]]
    set depths [lsort -unique [lmap entry $entries {um [lindex $entry 4]}]]
    set steps {}
    for {set index 1} {$index < [llength $entries]} {incr index} {
      lappend steps [expr {[lindex $entries $index 0] - [lindex $entries [expr {$index - 1}] 0]}]
    }
    set step [expr {[llength $steps] ? [um [tcl::mathfunc::min {*}$steps]] : "-"}]
    puts [format "pins: %-6s %-9s %5d  %-5s  %-8s  %-8s  %5s  %5s  %s" $side [lindex $key 1] [llength $entries] \
      [join $layers /] [um [lindex $entries 0 0]] [um [lindex $entries end 0]] [join $widths /] [join $depths /] $step]
    incr count [llength $entries]
  }
  set everything [lsort -integer -index 0 $everything]
  set steps {}
  for {set index 1} {$index < [llength $everything]} {incr index} {
    lappend steps [expr {[lindex $everything $index 0] - [lindex $everything [expr {$index - 1}] 0]}]
  }
  if {[llength $steps]} {
    puts "pins: $side edge: [llength $everything] pins, least step between neighbours [um [tcl::mathfunc::min {*}$steps]] um"
  }
}
puts "pins: $count signal pins"

# Single pins and scan pairs of the south edge, positions in um from the west
foreach group {clocks resets scan_en} {
  foreach entry [lsort -integer -index 0 [dict get $pins "south $group"]] {
    puts "pins: [lindex $entry 1] at x [um [lindex $entry 0]]"
  }
}
set scan [dict create]
foreach group {scan_in scan_out} {
  foreach entry [dict get $pins "south $group"] {
    regexp {\[(\d+)\]} [lindex $entry 1] -> chain
    dict set scan $chain $group [um [lindex $entry 0]]
  }
}
foreach chain [lsort -integer [dict keys $scan]] {
  puts "pins: chain $chain scan_in x [dict get $scan $chain scan_in] scan_out x [dict get $scan $chain scan_out]"
}

# The band as flow/macros.tcl draws its obstruction
set band_x0 [expr {[$die xMin] + [$die dx] / 3}]
set band_x1 [expr {[$die xMin] + 2 * [$die dx] / 3}]
puts "pins: band x [um $band_x0]..[um $band_x1] um, [um [expr {$band_x1 - $band_x0}]] um wide"
set reserved 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    puts "pins: M7 obstruction x [um [$box xMin]]..[um [$box xMax]] y [um [$box yMin]]..[um [$box yMax]]"
    if {[$box xMin] <= $band_x0 && [$box xMax] >= $band_x1 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      set reserved 1
    }
  }
}
if {!$reserved} {
  fail "no M7 obstruction covers the band"
}

# M7 tracks of the platform. M7 runs north to south, so its tracks are the x grid.
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL"} {
  fail "no M7 track grid"
} else {
  set tracks [$grid getGridX]
  set inside {}
  foreach x $tracks {
    if {$x > $band_x0 && $x < $band_x1} {
      lappend inside $x
    }
  }
  set half [expr {[$m7 getWidth] / 2}]
  puts "pins: M7 tracks: [llength $tracks] at x [um [lindex $tracks 0]] + k x [um [expr {[lindex $tracks 1] - [lindex $tracks 0]}]] um"
  puts "pins: M7 tracks in the band: [llength $inside], x [um [lindex $inside 0]]..[um [lindex $inside end]] um,\
 [format %.1f [expr {100.0 * [llength $inside] / [llength $tracks]}]]% of all"
  puts "pins: M7 width [um [$m7 getWidth]] spacing [um [$m7 getSpacing]] um; a wire on the outer tracks keeps\
 [um [expr {[lindex $inside 0] - $half - $band_x0}]] and [um [expr {$band_x1 - [lindex $inside end] - $half}]] um from the band edges"
}

# Supply pins by net and edge. Several shapes may stand at one strap end, so positions are
# counted apart from shapes and listed in runs of equal step.
proc runs {positions} {
  set found {}
  set start [lindex $positions 0]
  set previous $start
  set members 1
  set step {}
  foreach x [lrange $positions 1 end] {
    if {$step eq {}} {
      set step [expr {$x - $previous}]
    }
    if {$x - $previous == $step} {
      incr members
    } else {
      lappend found [list $start $previous $members $step]
      set start $x
      set step {}
      set members 1
    }
    set previous $x
  }
  lappend found [list $start $previous $members $step]
  return $found
}

foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no $name pin"
    continue
  }
  set edges [dict create north {} south {}]
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      set side [side_of $box]
      set layer [[$box getTechLayer] getName]
      if {$layer ne "M7" || $side ni {north south}} {
        fail "$name pin on $layer at the $side edge"
        continue
      }
      if {[$box xMax] > $band_x0 && [$box xMin] < $band_x1} {
        fail "$name pin at x [um [$box xMin]] lies in the band"
      }
      dict lappend edges $side [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box getDX] [$box getDY]]
    }
  }
  if {$shapes == 0} {
    fail "$name has no pin shapes"
    continue
  }
  puts "pins: $name [llength [$bterm getBPins]] pins, $shapes shapes"
  foreach side {north south} {
    set entries [dict get $edges $side]
    if {![llength $entries]} {
      fail "$name has no pin at the $side edge"
      continue
    }
    set positions [lsort -integer -unique [lmap entry $entries {lindex $entry 0}]]
    set widths [lsort -unique [lmap entry $entries {um [lindex $entry 1]}]]
    set depths [lsort -unique [lmap entry $entries {um [lindex $entry 2]}]]
    puts "pins: $name $side [llength $positions] positions, [llength $entries] shapes on M7,\
 width [join $widths /] um, depth [join $depths /] um"
    foreach run [runs $positions] {
      lassign $run first last members step
      puts "pins: $name $side centres x [um $first]..[um $last] um, $members at step [expr {$step eq {} ? {-} : [um $step]}] um"
    }
  }
}

# Block shapes near the band edges and the north edge, on every metal layer
set near [dict create]
proc note_box {kind layer x0 y0 x1 y1} {
  global near band_x0 band_x1 die m7
  set name [$layer getName]
  set north [expr {[$die yMax] - $y1}]
  if {![dict exists $near north $name $kind] || $north < [dict get $near north $name $kind]} {
    dict set near north $name $kind $north
  }
  if {$layer ne $m7} return
  if {$x1 > $band_x0 && $x0 < $band_x1} {
    dict incr near inside $kind
  } elseif {$x1 <= $band_x0} {
    if {![dict exists $near west $kind] || $band_x0 - $x1 < [dict get $near west $kind]} {
      dict set near west $kind [expr {$band_x0 - $x1}]
    }
  } else {
    if {![dict exists $near east $kind] || $x0 - $band_x1 < [dict get $near east $kind]} {
      dict set near east $kind [expr {$x0 - $band_x1}]
    }
  }
}

proc note_via {kind via x y} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    note_box $kind $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}

set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        note_via signal $via $x $y
      } else {
        note_box signal [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        note_via supply $via $x $y
      } else {
        note_box supply [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
foreach fill [$block getFills] {
  set rect [$fill getRect]
  note_box fill [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}
puts "pins: [llength [$block getFills]] metal fill shapes"

if {[dict exists $near inside]} {
  fail "block shapes on M7 in the band: [dict get $near inside]"
}
foreach side {west east} {
  if {[dict exists $near $side]} {
    dict for {kind distance} [dict get $near $side] {
      puts "pins: nearest $kind shape on M7 $side of the band: [um $distance] um from its edge"
    }
  }
}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {![dict exists $near north $name]} continue
  dict for {kind distance} [dict get $near north $name] {
    puts "pins: nearest $kind shape on $name to the north edge: [um $distance] um"
  }
}
set top_cell 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set top_cell [expr {max($top_cell, [[$inst getBBox] yMax])}]
  }
}
puts "pins: nearest standard cell to the north edge: [um [expr {[$die yMax] - $top_cell}]] um"

if {[llength $failures]} {
  puts "pins: FAIL [llength $failures] faults"
  exit 1
}
puts "pins: done"
