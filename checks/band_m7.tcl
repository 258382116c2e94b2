# Block shapes on M7 in the band over the middle third of the die (BAND_DB). The last line is
# "band_m7: PASS" only when the band's obstruction is in place and no shape lies under it.
read_db $::env(BAND_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [$tech findLayer M7]
if {$m7 eq "NULL"} {
  puts "band_m7: FAIL the technology has no M7"
  exit 1
}

# The band as flow/macros.tcl derives it, in database units
set band_x0 [expr {[$die xMin] + [$die dx] / 3}]
set band_x1 [expr {[$die xMin] + 2 * [$die dx] / 3}]
set band [format "x %.3f..%.3f um" [expr {double($band_x0) / $dbu}] [expr {double($band_x1) / $dbu}]]
puts [format "band_m7: die %.3f x %.3f um, band %s, full height" [expr {double([$die dx]) / $dbu}] \
  [expr {double([$die dy]) / $dbu}] $band]

# Self-test copies (BAND_BREAK shapes or obstruction, written to BAND_BREAK_DB). The shapes are
# a signal wire with a via up to M7 and a patch, a special wire, a block pin, fill and a cell
# with an M7 pin and obstruction, eight shapes on M7 in all.
if {[info exists ::env(BAND_BREAK)]} {
  set x [expr {($band_x0 + $band_x1) / 2}]
  set y [expr {([$die yMin] + [$die yMax]) / 2}]
  set um [expr {round($dbu)}]
  if {$::env(BAND_BREAK) eq "obstruction"} {
    foreach obstruction [$block getObstructions] {
      if {[[$obstruction getBBox] getTechLayer] eq $m7} {
        odb::dbObstruction_destroy $obstruction
      }
    }
  } else {
    set via67 ""
    foreach via [$tech getVias] {
      if {[$via getTopLayer] eq $m7} {
        set via67 $via
      }
    }
    set wire [odb::dbWire_create [odb::dbNet_create $block band_test]]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$via67 getBottomLayer] ROUTED
    $encoder addPoint [expr {$x - 4 * $um}] $y
    $encoder addPoint $x $y
    $encoder addTechVia $via67
    $encoder addPoint $x [expr {$y + 4 * $um}]
    $encoder addRect 0 0 [expr {$um / 4}] [expr {$um / 4}]
    $encoder end

    set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    odb::dbSBox_create $swire $m7 [expr {$x + 2 * $um}] [expr {$y - 10 * $um}] [expr {$x + 3 * $um}] \
      [expr {$y + 10 * $um}] STRIPE

    set bpin [odb::dbBPin_create [$block findBTerm scan_en]]
    odb::dbBox_create $bpin $m7 [expr {$x - 6 * $um}] [expr {$y - $um}] [expr {$x - 5 * $um}] [expr {$y + $um}]
    $bpin setPlacementStatus PLACED

    odb::dbFill_create $block 0 0 $m7 [expr {$x + 5 * $um}] $y [expr {$x + 6 * $um}] [expr {$y + $um}]

    set library [odb::dbLib_create [ord::get_db] band_test $tech /]
    set master [odb::dbMaster_create $library BAND_TEST]
    $master setType BLOCK
    $master setWidth [expr {2 * $um}]
    $master setHeight [expr {2 * $um}]
    set mterm [odb::dbMTerm_create $master A INPUT SIGNAL]
    odb::dbBox_create [odb::dbMPin_create $mterm] $m7 0 0 $um $um
    odb::dbBox_create $master $m7 $um $um [expr {2 * $um}] [expr {2 * $um}]
    $master setFrozen
    set inst [odb::dbInst_create $block $master band_test]
    $inst setLocation [expr {$x - 10 * $um}] [expr {$y - 10 * $um}]
    $inst setPlacementStatus FIRM
  }
  write_db $::env(BAND_BREAK_DB)
  puts "band_m7: wrote [file tail $::env(BAND_BREAK_DB)] with $::env(BAND_BREAK) broken"
  exit 0
}

# Shapes under the band are listed, the first 20 of them in full
set found 0
set kinds [dict create]
set outside [dict create]
proc check_box {kind owner x0 y0 x1 y1} {
  global found kinds outside band_x0 band_x1 dbu
  if {$x1 <= $band_x0 || $x0 >= $band_x1} {
    dict incr outside $kind
    return
  }
  incr found
  dict incr kinds $kind
  if {$found <= 20} {
    puts [format "band_m7: %s of %s at (%.3f, %.3f) to (%.3f, %.3f) um" $kind $owner \
      [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  }
}

# M7 boxes of a via relative to its origin, by via
set via_m7 [dict create]
proc via_boxes {via} {
  global via_m7 m7
  set key [$via getName]
  if {![dict exists $via_m7 $key]} {
    set boxes {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set via_m7 $key $boxes
  }
  return [dict get $via_m7 $key]
}

proc check_via {kind owner via x y} {
  foreach box [via_boxes $via] {
    lassign $box x0 y0 x1 y1
    check_box $kind $owner [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  }
}

# A via is either a technology via or a block via.
proc box_via {box} {
  set via [$box getTechVia]
  return [expr {$via ne "NULL" ? $via : [$box getBlockVia]}]
}

# Reservation
set reserved 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box xMin] <= $band_x0 && [$box xMax] >= $band_x1 &&
      [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    set reserved 1
  }
}
puts "band_m7: M7 obstruction over the band [expr {$reserved ? {found} : {missing}}]"

# Signal wires and their vias
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set routed_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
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
        check_via via [$net getName] $via $x $y
      } elseif {[$shape getTechLayer] eq $m7} {
        check_box wire [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}

# Patches are left out by dbWirePathItr, and dbWireDecoder's getRect returns nothing to Tcl. Their
# offsets are read from the wire's own data (opcode 14, then three operands), in the order in
# which the decoder meets them with their layer and reference point.
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set offsets {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
    }
  }
  if {![llength $offsets]} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set x 0
  set y 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set offsets [lassign $offsets offset]
      lassign $offset x0 y0 x1 y1
      if {[$decoder getLayer] eq $m7} {
        check_box patch [$net getName] [expr {$x + min($x0, $x1)}] [expr {$y + min($y0, $y1)}] \
          [expr {$x + max($x0, $x1)}] [expr {$y + max($y0, $y1)}]
      }
    }
  }
}

# Special wires and their vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        check_via "special via" [$net getName] [box_via $box] $x $y
      } elseif {[$box getTechLayer] eq $m7} {
        check_box "special wire" [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# Fill
foreach fill [$block getFills] {
  if {[$fill getTechLayer] ne $m7} continue
  set rect [$fill getRect]
  check_box fill [$fill getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# Block pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        check_via "pin via" [$bterm getName] [box_via $box] $x $y
      } elseif {[$box getTechLayer] eq $m7} {
        check_box pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# Pins and obstructions of placed instances, from their masters' M7 geometry. The transform is
# written out, because dbTransform's apply takes no Rect from Tcl.
proc oriented {orient x y} {
  switch $orient {
    R0 { return [list $x $y] }
    R90 { return [list [expr {-$y}] $x] }
    R180 { return [list [expr {-$x}] [expr {-$y}]] }
    R270 { return [list $y [expr {-$x}]] }
    MY { return [list [expr {-$x}] $y] }
    MX { return [list $x [expr {-$y}]] }
    MYR90 { return [list [expr {-$y}] [expr {-$x}]] }
    MXR90 { return [list $y $x] }
  }
  error "band_m7: unknown orientation $orient"
}
set master_m7 [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $master_m7 $name]} {
    set boxes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $m7} {
            lappend boxes [list pin "/[$mterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $m7} {
        lappend boxes [list obstruction "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set master_m7 $name $boxes
  }
  set boxes [dict get $master_m7 $name]
  if {![llength $boxes]} continue
  lassign [$inst getOrigin] origin_x origin_y
  set orient [$inst getOrient]
  foreach box $boxes {
    lassign $box what pin x0 y0 x1 y1
    set xs {}
    set ys {}
    foreach {x y} [list $x0 $y0 $x1 $y1] {
      lassign [oriented $orient $x $y] x y
      lappend xs [expr {$x + $origin_x}]
      lappend ys [expr {$y + $origin_y}]
    }
    check_box "instance $what" "[$inst getName]$pin ($name)" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
  }
}

# Route guides are no layout, so they are counted apart.
set guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$guide getLayer] eq $m7 && [$box xMax] > $band_x0 && [$box xMin] < $band_x1} {
      incr guides
    }
  }
}

set masters_on_m7 [llength [lmap {name boxes} $master_m7 {if {[llength $boxes]} {set name} else continue}]]
puts "band_m7: $routed_nets nets with signal wires, $masters_on_m7 masters with M7 geometry"
puts "band_m7: M7 shapes outside the band: [expr {[dict size $outside] ? $outside : {none}}]"
puts "band_m7: route guides on M7 in the band (not counted): $guides"
if {$found > 20} {
  puts "band_m7: [expr {$found - 20}] more shapes not listed"
}
set summary "$found shapes on M7 in $band"
if {$found} {
  append summary " ([join [lmap {kind count} $kinds {string cat "$kind $count"}] {, }])"
}
if {!$reserved} {
  append summary ", and no M7 obstruction over the band"
}
if {$found || !$reserved} {
  puts "band_m7: FAIL $summary"
  exit 1
}
puts "band_m7: PASS ($summary)"
