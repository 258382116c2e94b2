# Detailed routing of the ECO (ORFS run target, FLOW_VARIANT=eco), one attempt a session
# Each attempt starts from the database that eco.tcl wrote before detailed routing. When the
# router stops on a pin of an untouched net that has no access point (DRT-1231), that net is
# added to ECO_STRIP_FILE and the session ends with eco_route: RETRY, so that the next attempt
# starts clean with one more net to route; a retry in the same session started from the partial
# wiring of the failed one and did not converge.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_grt.odb 5_eco_grt.sdc
set block [ord::get_db_block]

set strip_file $::env(ECO_STRIP_FILE)
set names {}
if {[file exists $strip_file]} {
  set file [open $strip_file]
  set names [split [string trim [read $file]] "\n"]
  close $file
}
set stripped 0
foreach name $names {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: net $name of $strip_file is not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
puts "eco_route: [llength $names] nets listed from earlier attempts, $stripped with wires removed"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 -drc_report_iter_step 5 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
utl::teeStringBegin
set failed [catch {detailed_route {*}$route_args} message]
set text [utl::teeStringEnd]
if {$failed} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set added {}
  foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend added [[$iterm getNet] getName]
    }
  }
  set added [lsort -unique $added]
  if {![llength $added]} {
    error "eco_route: the router stopped on a pin without access point, and none was found in its messages"
  }
  set file [open $strip_file a]
  foreach name $added {
    puts $file $name
  }
  close $file
  puts "eco_route: RETRY, stopped on pins of [join $added {, }]"
  exit 3
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "eco_route: unrouted nets remain"
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# Timing at the flow's own extraction of the new layout
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(DBF_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef
}
foreach {corner side} {slow max fast min slow min fast max} {
  set scene [sta::find_scene $corner]
  puts [format "eco_route: routed again %-4s %s WNS %8.2f ps TNS %10.1f ps" $corner \
    [expr {$side eq "max" ? "setup" : "hold "}] [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
puts "eco_route: slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] violations"
report_checks -path_delay max -group_path_count 3 -format end -scenes slow
report_checks -path_delay min -group_path_count 3 -format end -scenes fast
