# Global routing and repair at global-route parasitics (ORFS run target, writes 5_1_grt)
# The stock grt stage routes again around power recovery without -allow_congestion, and so stops
# with GRT-0116 and no database when overflow remains. Here the first route may overflow; repair
# follows only on a route without overflow, and otherwise the database is written for inspection
# and the stage fails.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
set congestion_report $::env(REPORTS_DIR)/congestion.rpt
global_route -congestion_report_file $congestion_report {*}$::env(GLOBAL_ROUTE_ARGS)

proc overflow_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $markers
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "route_global: before repair"
source $::env(POST_GLOBAL_ROUTE_TCL)

set overflow [overflow_count $congestion_report]
if {$overflow > 0} {
  write_guides $::env(RESULTS_DIR)/route.guide
  write_db $::env(RESULTS_DIR)/5_1_grt-overflow.odb
  error "route_global: $overflow congested gcells remain, see $congestion_report"
}

# Gated branches balanced on the routes
# On placement parasitics the gated branches match the ungated tree within 12 ps, but the routes
# add 52 ps to the ungated tree's long nets against 12 to 24 ps to the gated branches at the slow
# corner, so the gates' delay chains are sized again here.
source $::env(ROUTE_DIR)/clock_balance.tcl
file delete $::env(REPORTS_DIR)/congestion_balance.rpt
report_hold_endpoints "global route, before balancing"
# Each round that changes a chain is routed again in full. The chains are edited in the database
# directly, which leaves their nets marked stale in the parasitics estimator, and only a placement
# estimate clears them: without it repair_design stopped on EST-0104 (inconsistent parasitics
# state), after an incremental route and after a full one alike.
balance_gates "global route" {} \
  "detailed_placement; global_connect; global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_balance.rpt $::env(GLOBAL_ROUTE_ARGS); estimate_parasitics -placement; estimate_parasitics -global_routing"
raise_memory_taps "global route" {} \
  "detailed_placement; global_connect; global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_balance.rpt $::env(GLOBAL_ROUTE_ARGS); estimate_parasitics -placement; estimate_parasitics -global_routing"
report_hold_endpoints "global route, before repair"
set overflow [overflow_count $::env(REPORTS_DIR)/congestion_balance.rpt]
if {$overflow > 0} {
  write_db $::env(RESULTS_DIR)/5_1_grt-overflow.odb
  error "route_global: $overflow congested gcells remain after balancing"
}

# Repair at global-route parasitics
# Slew and capacitance first, then setup and hold at both corners. Each round is legalized and
# the moved nets are routed again.
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_setup.rpt

estimate_parasitics -global_routing
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing_helper -hold
set_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_hold.rpt

global_connect
check_placement -verbose
estimate_parasitics -global_routing
puts "route_global: after repair"
source $::env(POST_GLOBAL_ROUTE_TCL)
set overflow [overflow_count $::env(REPORTS_DIR)/congestion_repair_hold.rpt]
puts "route_global: congested gcells after repair $overflow"

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
if {$overflow > 0} {
  error "route_global: $overflow congested gcells remain after repair"
}
