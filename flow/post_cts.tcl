# Memory clocks, constraints from the built tree, and timing repair after the tree
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc is_clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

# Buffers below a net that drive register clock pins, without crossing a clock gate or an inverter
proc leaf_buffers {net} {
  set found {}
  set driver [$net getFirstOutput]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[is_register $inst] && $driver ne "NULL" && [is_clock_buffer [$driver getInst]]} {
      lappend found [$driver getInst]
    } elseif {[is_clock_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[leaf_buffers $output]
      }
    }
  }
  return [lsort -unique $found]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Memory clock pins on the register tree
# Each memory is clocked like the registers of the leaf buffer nearest its clock pin, through two
# buffers of its own: a tap beside that leaf's driver, fed from the driver's input, and a buffer at
# the clock pin at the top of the macro's channel. The long wire up the channel hangs on the tap
# alone. (Fed beside the leaf, it delayed the leaf's siblings on that feed by up to 38 ps at the
# slow corner, and driven into the pin's 25 fF from the leaf's side it gave 95 ps of slew at
# typical, against 60 ps.)
global memory_clocks
set count 0
foreach entry $memory_clocks {
  lassign $entry name net_name
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [centre [$pin getBBox]] pin_x pin_y
  set leaves [leaf_buffers [$block findNet $net_name]]
  if {![llength $leaves]} {
    error "post_cts: no leaf buffer below $net_name for $name"
  }
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [centre [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set feed_driver [[[$nearest findITerm A] getNet] getFirstOutput]
  if {$feed_driver eq "NULL" || ![is_clock_buffer [$feed_driver getInst]]} {
    error "post_cts: the feed of [$nearest getName] has no clock buffer driving it"
  }
  set upper [$feed_driver getInst]

  set tap [odb::dbInst_create $block [$upper getMaster] memory_tap_$count]
  $tap setLocation {*}[$upper getLocation]
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block memory_feed_$count]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect [[$upper findITerm A] getNet]
  [$tap findITerm Y] connect $tap_net

  set buffer [odb::dbInst_create $block [$nearest getMaster] memory_clkbuf_$count]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block memory_clk_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [centre [$tap getBBox]] tap_x tap_y
  puts [format "post_cts: %s on %s, tapped beside %s above %s, %.1f um from its clock pin" $name [$net getName] \
    [$upper getName] [$nearest getName] [expr {double(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / $dbu}]]
  incr count
}

# Registers far from their leaf buffer
# With 17 sinks the classifier's gated clock fell below the tree builder's cluster size, and its
# leaf buffer stood among 13 of its registers while four more sat 83 to 108 um west (111 ps of
# clock-pin slew at typical, against 60). Registers more than 50 um from their leaf buffer get a
# sibling of it at their centre, fed from the same net, like the memories above.
set reach [expr {50 * $dbu}]
set siblings 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} continue
  lassign [centre [$driver getBBox]] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ![is_register [$iterm getInst]]} continue
    lassign [centre [$iterm getBBox]] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far $iterm
    }
  }
  if {![llength $far]} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [centre [$iterm getBBox]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set leaf [$driver getInst]
  set buffer [odb::dbInst_create $block [$leaf getMaster] leaf_clkbuf_$siblings]
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  set sibling_net [odb::dbNet_create $block leaf_clk_$siblings]
  $sibling_net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $sibling_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $sibling_net
  }
  puts [format "post_cts: %d registers of %s more than 50 um from %s moved to %s" [llength $far] \
    [$net getName] [$leaf getName] [$buffer getName]]
  incr siblings
}
puts "post_cts: leaf siblings $siblings"
global_connect

# Scan chains reordered by leaf clock buffer, before the constraints and timing repair
source $::env(ROUTE_DIR)/scan_reorder.tcl

# Constraints from the built tree
# The port budgets count from the mean arrival at the registers, so the SDC is read again
# once the tree is built.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(DBF_SDC)
set_propagated_clock [all_clocks]

proc report_slack {label} {
  foreach {corner side} {slow max fast min slow min fast max} {
    set scene [sta::find_scene $corner]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts [format "post_cts: %-12s %-4s %s WNS %8.2f ps TNS %10.1f ps" $label $corner \
      [expr {$side eq "max" ? "setup" : "hold "}] $worst $total]
  }
}

proc count_cells {label} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clkbuf|clkload|clone|memory_clkbuf|memory_tap|gate_delay|leaf_clkbuf|hold|rebuffer|split|wire|gain|place|sizeup|rsz)} \
      [$inst getName] -> prefix]} {
      dict incr counts $prefix
    }
  }
  puts "post_cts: $label cells [llength [[ord::get_db_block] getInsts]] $counts"
}

# Insertion delay and spread at each corner, registers and memories apart
proc report_tree {} {
  set memories {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend memories [sta::find_pin [$inst getName]/clk]
    }
  }
  dict for {clock pins} [::clock_arrival::latencies] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners { dict lappend times $corner $time }
    }
    dict for {corner values} $times {
      set values [lsort -real $values]
      puts [format "post_cts: %-8s %-4s registers %5d insertion %6.1f to %6.1f ps, mean %6.1f" $clock $corner \
        [llength $values] [expr {[lindex $values 0] * 1e12}] [expr {[lindex $values end] * 1e12}] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}]]
    }
  }
  foreach pin $memories {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {clock corners} $arrivals {
      dict for {corner time} $corners {
        puts [format "post_cts: %-8s %-4s memory %s %6.1f ps" $clock $corner [sta::get_full_name $pin] [expr {$time * 1e12}]]
      }
    }
  }
}

# Gated branches balanced against the ungated tree
# The clock gates are sinks of a small tree of their own, and the tree builder balances their
# branches against the ungated register tree on its placement estimate. Routed, the ungated tree
# came 27 to 50 ps late. Delay buffers in front of each gate's clock pin move its branch to the
# ungated registers' mean at the slow corner; here on placement parasitics, and again at global
# route on the routes (route_global.tcl).
source $::env(ROUTE_DIR)/clock_balance.tcl
balance_gates tree {} {global_connect; estimate_parasitics -placement}
raise_memory_taps tree {} {global_connect; estimate_parasitics -placement}
report_hold_endpoints "tree, before repair"

report_tree
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_slack "tree"
count_cells "tree"

# The tree before repair, for the hold count of flow/tree_hold.tcl; a trial of the tree stops here.
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
if {[info exists ::env(CTS_TREE_ONLY)] && $::env(CTS_TREE_ONLY)} {
  exit
}

# Timing repair
# Setup first, then hold, so that the hold cells can be counted. The HB delay cells are freed
# for hold only, because each one does the work of two or three BUFx2 there.
repair_timing_helper -setup
report_slack "setup repair"
count_cells "setup repair"

unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing_helper -hold
set_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
report_slack "hold repair"
count_cells "hold repair"

detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_slack "legalized"
report_tree
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
puts "post_cts: slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count] violations"
