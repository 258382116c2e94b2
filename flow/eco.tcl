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
estimate_parasitics -placement
foreach {corner file} {slow SS.spef fast FF.spef} {
  set spef $::env(ECO_SPEF_DIR)/$file
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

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
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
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
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Slew and capacitance
repair_design_helper
report_slack "repair_design"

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

# Setup, then hold with the delay cells freed
repair_timing_helper -setup
report_slack "setup repair"
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells
report_slack "hold repair"

# Legalization of new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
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
  if {$master ne [[$inst getMaster] getName]} {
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
# Signal nets with markers left by the first detailed route get a second try
set marked 0
if {[info exists ::env(ECO_DRC_REPORT)]} {
  set file [open $::env(ECO_DRC_REPORT)]
  set names [lsort -unique [regexp -all -inline {net:[^ \t\n]+} [read $file]]]
  close $file
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net eq "NULL" || ![signal_net $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr marked
    }
  }
}
puts "eco: nets to route again $rerouted, and $marked with markers"

# Scan-enable nets
# They span the die, so the router rips them up around new cells, and then stops (DRT-1231) on
# flop SE pins that have no access point, since access is computed only for the nets being routed.
# They are routed anew from the start.
set enables 0
foreach net [$block getNets] {
  if {![signal_net $net] || [$net getWire] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbWire_destroy [$net getWire]
      incr enables
      break
    }
  }
}
puts "eco: scan-enable nets to route again $enables"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed routing of the changed nets
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 -drc_report_iter_step 5 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
# Any other net whose pin stops the router (DRT-1231) loses its wires too, and routing starts
# again.
proc route_changed_nets {route_args} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 12} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set nets {}
    foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    set nets [lsort -unique $nets]
    if {![llength $nets]} {
      error "eco: the router stopped on pins without access points, and none was found in its messages"
    }
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco: routing attempt $attempt stopped on pins without access, [llength $nets] more nets to route"
  }
  error "eco: routing stopped on pins without access points in every attempt"
}
route_changed_nets $route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# Timing at the flow's own extraction of the new layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef
}
report_slack "routed again"
report_checks -path_delay max -group_path_count 3 -format end -scenes slow
report_checks -path_delay min -group_path_count 3 -format end -scenes fast
