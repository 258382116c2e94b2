# Shapes of one routed database for the README's layout picture (PICTURE_DB to PICTURE_TSV):
# the die and core, the memories, the M7 obstructions (the band), the M7 supply straps and the
# placed logic cells. Fillers, decaps, tap and end cells are counted, not listed.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set file [open $::env(PICTURE_TSV) w]

proc box {file kind rect args} {
  puts $file [join [concat [list $kind [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $args] "\t"]
}

puts $file "dbu\t[$tech getDbUnitsPerMicron]"
puts $file "database\t[file tail [file dirname $::env(PICTURE_DB)]]/[file tail $::env(PICTURE_DB)]"
box $file die [$block getDieArea]
box $file core [$block getCoreArea]

# Cells by master type
set left_out [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    box $file macro [$inst getBBox] [$inst getName] [$master getName]
  } elseif {$type eq "CORE_SPACER" || $type eq "CORE_WELLTAP" || [string match *ENDCAP* $type]} {
    dict incr left_out $type
  } else {
    box $file cell [$inst getBBox]
  }
}
foreach {type count} $left_out {
  puts $file "left_out\t$type\t$count"
}

# The band is the M7 obstruction.
foreach obstruction [$block getObstructions] {
  set rect [$obstruction getBBox]
  if {[$rect getTechLayer] eq $m7} {
    box $file band $rect
  }
}

# M7 straps of the supply nets (special wires, their vias left out)
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach rect [$swire getWires] {
      if {![$rect isVia] && [$rect getTechLayer] eq $m7} {
        box $file strap $rect [$net getName]
      }
    }
  }
}
close $file
