# Static IR drop at sign-off's instance power, fed at both edges or at the south edge only
proc fail {message} {
  puts "ir_feed: FAIL $message"
  exit 1
}

# Inputs
foreach name {IR_DB IR_POWER IR_FEED IR_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set feed $::env(IR_FEED)
if {$feed ni {both south}} {
  fail "IR_FEED is $feed, not both or south"
}
set limits [file join [file dirname [file normalize [info script]]] .. signoff dbf.limits.toml]
foreach path [list $::env(IR_DB) $::env(IR_POWER) $::env(PLATFORM_DIR)/setRC.tcl $limits] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
file mkdir $::env(IR_OUT)

# The design's libraries are not read. PSM adds the power that STA finds for a cell to the power
# set for it, so every cell would draw its power twice. A library of cells that the design does
# not use gives setRC.tcl its units (kOhm, um) and PSM no cell to compute.
set units_library $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_DFFHQNV2X_LVT_TT_nldm_FAKE.lib
if {![file readable $units_library]} {
  fail "cannot read $units_library"
}
define_corners typical
read_liberty -corner typical $units_library
read_db $::env(IR_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# What-if grids: IR_LAYER_SCALE (say "M5=0.5 M7=0.5") scales a layer's resistance from setRC.tcl,
# which is what a grid with that much more metal on the layer would give.
if {[info exists ::env(IR_LAYER_SCALE)] && $::env(IR_LAYER_SCALE) ne ""} {
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set rc_lines [split [read $file] \n]
  close $file
  foreach item $::env(IR_LAYER_SCALE) {
    if {![regexp {^(M[0-9]|V[0-9])=([0-9]*\.?[0-9]+)$} $item -> scaled factor]} {
      fail "IR_LAYER_SCALE item $item is not LAYER=FACTOR"
    }
    set found 0
    foreach line $rc_lines {
      if {[regexp "^set_layer_rc -layer $scaled -resistance (\\S+) -capacitance (\\S+)" $line -> r c]} {
        set_layer_rc -layer $scaled -resistance [expr {$r * $factor}] -capacitance $c
        set found 1
      } elseif {[regexp "^set_layer_rc -via $scaled -resistance (\\S+)" $line -> r]} {
        set_layer_rc -via $scaled -resistance [expr {$r * $factor}]
        set found 1
      }
    }
    if {!$found} {
      fail "IR_LAYER_SCALE names $scaled, which setRC.tcl does not set"
    }
    puts "ir_feed: $scaled resistance scaled by $factor"
  }
}
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] 1
}
foreach master [dict keys $masters] {
  if {[llength [get_lib_cells -quiet */$master]] > 0} {
    fail "$master has a library model in $units_library"
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set supply 0.70

# Memory power at the full access rate, from the limits' macro_mw
set memory_power [dict create]
set file [open $limits]
set section ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} continue
  if {$section eq "power" && [regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)\s*$} $line -> master milliwatts]} {
    dict set memory_power $master [expr {$milliwatts * 1e-3}]
  }
}
close $file
if {[dict size $memory_power] == 0} {
  fail "no macro_mw in the \[power\] section of $limits"
}

# Instance power table
set file [open $::env(IR_POWER)]
gets $file header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "unexpected header in $::env(IR_POWER): $header"
}
set rows [dict create]
set line_number 1
while {[gets $file line] >= 0} {
  incr line_number
  set fields [split $line \t]
  set parsed [expr {[llength $fields] == 6}]
  foreach value [lrange $fields 2 end] {
    if {![regexp {^[-+]?([0-9]+\.?[0-9]*|\.[0-9]+)([eE][-+]?[0-9]+)?$} $value]} {
      set parsed 0
    }
  }
  if {!$parsed} {
    fail "line $line_number of $::env(IR_POWER) not parsed: $line"
  }
  lassign $fields name cell
  if {[dict exists $rows $name]} {
    fail "instance $name has two rows in $::env(IR_POWER)"
  }
  if {[lindex $fields 5] < 0} {
    fail "instance $name has a negative total power in $::env(IR_POWER)"
  }
  dict set rows $name [list $cell [lindex $fields 5]]
}
close $file

# Match the rows to the database. The table's names carry no backslash escapes.
set unmatched {}
set mismatched {}
set left_out [dict create fill 0 tap 0 {no signal pins} 0]
set powered {}
set total 0.0
set memory_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $rows $name]} {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    switch -- [$master getType] {
      CORE_SPACER {dict incr left_out fill}
      CORE_WELLTAP {dict incr left_out tap}
      default {
        if {$signal} {
          lappend unmatched $name
        } else {
          dict incr left_out {no signal pins}
        }
      }
    }
    continue
  }
  lassign [dict get $rows $name] cell power
  dict unset rows $name
  if {$cell ne [$master getName]} {
    lappend mismatched "$name ($cell in the table, [$master getName] in the database)"
    continue
  }
  if {[dict exists $memory_power $cell]} {
    set power [expr {$power + [dict get $memory_power $cell]}]
    set memory_total [expr {$memory_total + [dict get $memory_power $cell]}]
  } elseif {[$master getType] eq "BLOCK"} {
    fail "macro $name ($cell) has no macro_mw in $limits"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set total [expr {$total + $power}]
  lappend powered [$inst getName]
}
puts [format "ir_feed: %d instances with %.3f mW, of which %.3f mW memory power added" \
  [llength $powered] [expr {$total * 1e3}] [expr {$memory_total * 1e3}]]
puts "ir_feed: without a row and left out: [dict get $left_out fill] fill, [dict get $left_out tap] tap,\
  [dict get $left_out {no signal pins}] with no signal pins"
if {[dict size $rows] > 0} {
  puts "ir_feed: [dict size $rows] rows not in the database, first: [lrange [dict keys $rows] 0 4]"
}
if {[llength $unmatched] > 0} {
  puts "ir_feed: [llength $unmatched] instances without a row, first: [lrange $unmatched 0 4]"
}
if {[llength $mismatched] > 0} {
  puts "ir_feed: [llength $mismatched] rows of another cell, first: [lrange $mismatched 0 4]"
}
if {[dict size $rows] > 0 || [llength $unmatched] > 0 || [llength $mismatched] > 0} {
  fail "power table and database do not match"
}

# Feed
# Sources are the pin shapes on each net's highest pin layer. For the south feed, the others are
# deleted in this session only (the database is never written). A pin that holds shapes at both
# edges is replaced by one with its south shapes alone.
set die [$block getDieArea]
proc edge {box} {
  global die
  if {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  }
  return other
}

foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    fail "$net has no block terminal"
  }
  set top 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
  set layer [[ord::get_db_tech] findRoutingLayer $top]

  set counts [dict create north 0 south 0 other 0 lower 0]
  set removed 0
  set rebuilt 0
  foreach bpin [$bterm getBPins] {
    set boxes [$bpin getBoxes]
    set kept {}
    foreach box $boxes {
      if {[$box getTechLayer] ne $layer} {
        dict incr counts lower
      } else {
        dict incr counts [edge $box]
        if {$feed eq "both" || [edge $box] eq "south"} {
          lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {[llength $kept] == [llength $boxes]} continue
    if {[llength $kept] > 0} {
      set replacement [odb::dbBPin_create $bterm]
      foreach rect $kept {
        odb::dbBox_create $replacement $layer {*}$rect
      }
      $replacement setPlacementStatus [$bpin getPlacementStatus]
      incr rebuilt
    } else {
      incr removed
    }
    odb::dbBPin_destroy $bpin
  }

  # PSM holds every grid node inside these shapes at the supply voltage.
  set sources [dict create north 0 south 0 other 0]
  set x_low inf
  set x_high -inf
  set y_low inf
  set y_high -inf
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr sources [edge $box]
      set x_low [expr {min($x_low, [$box xMin])}]
      set x_high [expr {max($x_high, [$box xMax])}]
      set y_low [expr {min($y_low, [$box yMin])}]
      set y_high [expr {max($y_high, [$box yMax])}]
    }
  }
  set total_sources [tcl::mathop::+ {*}[dict values $sources]]
  if {$total_sources == 0} {
    fail "$net has no pin shape left to feed it"
  }
  puts [format "ir_feed: %s %s pin shapes on %s north %d south %d other %d, below %d; %d pins removed, %d rebuilt" \
    $feed $net [$layer getName] [dict get $counts north] [dict get $counts south] [dict get $counts other] \
    [dict get $counts lower] $removed $rebuilt]
  puts [format "ir_feed: %s %s source pin shapes %d (north %d south %d other %d), x %.3f to %.3f um, y %.3f to %.3f um" \
    $feed $net $total_sources [dict get $sources north] [dict get $sources south] [dict get $sources other] \
    [expr {double($x_low) / $dbu}] [expr {double($x_high) / $dbu}] \
    [expr {double($y_low) / $dbu}] [expr {double($y_high) / $dbu}]]
}

# Analysis
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set summary {}
foreach {net voltage} [list VDD $supply VSS 0.0] {
  set csv [file join $::env(IR_OUT) ${feed}_$net.csv]
  file delete $csv
  if {[catch {analyze_power_grid -net $net -corner typical -voltage_file $csv} message]} {
    fail "analyze_power_grid on $net: $message"
  }
  if {![file exists $csv]} {
    fail "analyze_power_grid wrote no $csv"
  }

  # Every powered instance must have a node on this net, or its current was not drawn.
  set file [open $csv]
  gets $file
  set seen [dict create]
  set count 0
  set sum 0.0
  set worst -1.0
  set line_number 1
  while {[gets $file line] >= 0} {
    incr line_number
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      fail "line $line_number of $csv not parsed: $line"
    }
    lassign $fields name terminal layer x y volts
    dict set seen $name 1
    set drop [expr {abs($voltage - $volts)}]
    set sum [expr {$sum + $drop}]
    incr count
    if {$drop > $worst} {
      set worst $drop
      set where [format "x %.3f y %.3f %s %s/%s" $x $y $layer [string map {\\ {}} $name] $terminal]
    }
  }
  close $file
  if {$count == 0} {
    fail "no instance terminal in $csv"
  }
  set missing 0
  foreach name $powered {
    if {![dict exists $seen $name]} {
      incr missing
    }
  }
  if {$missing > 0} {
    fail "$missing powered instances have no node on $net"
  }

  set mean [expr {$sum / $count}]
  lappend summary [format "ir_feed: %s %s worst %.1f mV (%.2f%%) at %s, mean %.1f mV (%.2f%%) over %d terminals" \
    $feed $net [expr {$worst * 1e3}] [expr {100 * $worst / $supply}] $where \
    [expr {$mean * 1e3}] [expr {100 * $mean / $supply}] $count]
}
foreach line $summary {
  puts $line
}
