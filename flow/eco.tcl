# Slew, port-buffer and timing repair on the routed database (ORFS run target, FLOW_VARIANT=eco)
# Timing is read from sign-off's own extraction of the routed base layout, so that repair sees
# the paths that sign-off failed. Cells that repair does not touch stay where they are, and only
# nets whose pins changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Constraints from the built tree, then parasitics
# Placement estimates come first, so that repair estimates each net that it changes from its pins'
# places, and sign-off's extraction then stands for every other net. Without the estimates the
# changed nets had no wire at all, and a repair that reached +20 ps of setup slack read -59 ps once
# routed.
set ::clock_tree_built 1
read_sdc $::env(DBF_SDC)
set_propagated_clock [all_clocks]
proc load_parasitics {} {
  estimate_parasitics -placement
  foreach {corner file} {slow SS.spef fast FF.spef} {
    set spef $::env(ECO_SPEF_DIR)/$file
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
}
load_parasitics

proc report_slack {label} {
  foreach {corner side} {slow max fast min slow min fast max} {
    set scene [sta::find_scene $corner]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts [format "eco: %-14s %-4s %s WNS %8.2f ps TNS %10.1f ps" $label $corner \
      [expr {$side eq "max" ? "setup" : "hold "}] $worst $total]
  }
  # The fanout count crashes OpenSTA once a SPEF is read.
  puts [format "eco: %-14s slew %d capacitance %d violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc signal_net {net} {
  return [expr {[$net getSigType] in {SIGNAL CLOCK}}]
}

# Each net's pins with their cells' masters and places; a net whose list changes is routed again
# With ECO_FOOTPRINT_DIFF = 1 a cell is compared by its footprint, the master's name without its
# threshold-voltage suffix (_L, _R, _SL, whose layouts are the same in this library), so that a
# swap keeps its nets' wires; the third round sets it. Otherwise a swap routes its nets again.
set ::footprint_diff [expr {[info exists ::env(ECO_FOOTPRINT_DIFF)] && $::env(ECO_FOOTPRINT_DIFF)}]
proc footprint {inst} {
  set name [[$inst getMaster] getName]
  if {$::footprint_diff} {
    regsub {_(L|R|SL)$} $name {} name
  }
  return $name
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [footprint $inst] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}

proc snapshot {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[signal_net $net]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}

report_slack "routed"
report_checks -path_delay max -group_path_count 3 -format end -scenes slow
report_checks -path_delay min -group_path_count 3 -format end -scenes fast

set before_nets [snapshot]
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [footprint $inst] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
# Loaded again before repair, which stopped with EST-0104 (inconsistent parasitics state) on the
# second round's start without it.
load_parasitics

# With ECO_TARGETED = 1 the round repairs only what sign-off failed, by hand: the driver of each
# net with a pin over the slew limit is sized up to the next buffer, and each endpoint that misses
# hold at FF gets a buffer at its pin. The fourth round sets it: in the third, repair_timing -hold
# read the memory pin's miss as mended by a buffer on another branch of the same net, and the
# routed path was the same as before.
set targeted [expr {[info exists ::env(ECO_TARGETED)] && $::env(ECO_TARGETED)}]
if {!$targeted} {
  repair_design_helper
  report_slack "repair_design"
}

# Scan-out port buffers
# The chains are stitched after the ports were buffered, so each scan_out is driven straight from
# its chain's last flop. A buffer beside the port takes that load off the flop.
set buffer_master [lindex [get_lib_cells $::env(ECO_PORT_BUFFER)] 0]
foreach port [$block getBTerms] {
  if {![string match {scan_out\[*\]} [$port getName]]} continue
  set net [$port getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [[$port getBBox] ll] x y
  regexp {\[(\d+)\]} [$port getName] -> chain
  set y [expr {$y + int(2.0 * $dbu)}]
  insert_buffer -buffer_cell $buffer_master -net [$net getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name scan_out_buffer_$chain -net_name scan_out_net_$chain
}

if {!$targeted} {
  # Setup, then hold with the delay cells freed
  # ECO_SETUP_ARGS narrows the setup moves. The second round keeps to cells of the same footprint
  # (threshold-voltage swaps): there rebuffering stopped on a net that the first round had changed,
  # whose global route reached one of its three pins (RSZ-0074).
  set setup_args {}
  if {[info exists ::env(ECO_SETUP_ARGS)]} {
    set setup_args $::env(ECO_SETUP_ARGS)
  }
  repair_timing_helper -setup {*}$setup_args
  report_slack "setup repair"
  set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
  unset_dont_use $hold_cells
  repair_timing_helper -hold
  set_dont_use $hold_cells
  report_slack "hold repair"
} else {
  proc next_buffer {master} {
    set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_.*)$} $master -> size suffix]} {
      return ""
    }
    set index [lsearch -exact $sizes $size]
    if {$index < 0 || $index == [llength $sizes] - 1} {
      return ""
    }
    return [lindex $sizes [expr {$index + 1}]]$suffix
  }
  # Slew: the pins over the limit at SS and FF, from report_check_types
  set drivers {}
  foreach scene {slow fast} {
    set report [file join $::env(REPORTS_DIR) eco_slew_$scene.rpt]
    report_check_types -max_slew -violators -scenes $scene > $report
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "eco: slew pin $name of $report not found"
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "eco: the net of $name has no driver"
      }
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
    close $file
  }
  dict for {name inst} $drivers {
    set bigger [next_buffer [[$inst getMaster] getName]]
    if {$bigger eq ""} {
      error "eco: no larger buffer for $name ([[$inst getMaster] getName]), whose net is over the slew limit"
    }
    replace_cell $name $bigger
    puts "eco: $name sized up to $bigger for slew"
  }
  # Parasitics again after the resizing, or insert_buffer stops with EST-0104
  load_parasitics
  # Hold: each endpoint that misses at FF gets a buffer at its pin
  set hold_buffer [lindex [get_lib_cells BUFx2_ASAP7_75t_R] 0]
  set count 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
      -slack_max 0 -scenes fast] {
    set pin [$path pin]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getBBox] ll] x y
    insert_buffer -buffer_cell $hold_buffer -net [[$iterm getNet] getName] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    puts "eco: hold buffer eco_hold_$count at [get_full_name $pin]"
    incr count
  }
  report_slack "targeted"
}

# Legalization of new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before_cells $name] 0] eq [footprint $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $before_cells $name] master location
  if {$master ne [footprint $inst]} {
    incr resized
  } elseif {$location ne [$inst getLocation]} {
    incr moved
  }
}
puts "eco: cells added $added resized $resized moved $moved"

# Old wires off every net whose pins changed
set rerouted 0
foreach net [$block getNets] {
  if {![signal_net $net]} continue
  set name [$net getName]
  if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: nets to route again $rerouted"

# Neighbours of changed cells
# Incremental routing rips up the wires around the new cells, and stops (DRT-1231) on a pin of an
# untouched net that has no access point: in the first trials scan-enable, scan-in and data pins
# of the flops beside new buffers. The nets of every cell that abuts a new, resized or moved cell
# are routed anew from the start.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne
      [list [footprint $inst] [$inst getLocation]]} {
    lappend changed $inst
  }
}
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set reach [expr {int(0.3 * $dbu)}]
set neighbours {}
foreach inst $changed {
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} continue
  foreach other [dict get $rows [$box yMin]] {
    set other_box [$other getBBox]
    if {[$other_box xMax] >= [$box xMin] - $reach && [$other_box xMin] <= [$box xMax] + $reach} {
      dict set neighbours [$other getName] $other
    }
  }
}
set stripped 0
dict for {name inst} $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    # With ECO_FOOTPRINT_DIFF, a neighbour's net of more than 16 pins keeps its wires: in the
    # second round two such nets, routed again only as neighbours, came back over the slew limit.
    if {$::footprint_diff && [llength [$net getITerms]] > 16} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr stripped
    }
  }
}
puts "eco: changed cells [llength $changed], their neighbours [dict size $neighbours], nets of neighbours to route again $stripped"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed routing follows in eco_route.tcl, in a session of its own for each attempt.
write_db $::env(RESULTS_DIR)/5_eco_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_eco_grt.sdc
