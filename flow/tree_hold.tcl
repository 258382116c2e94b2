# Hold endpoints of the built tree before timing repair, one mode at the fast corner
# Environment: TREE_MODE (func or shift); TREE_DB, TREE_LIBS and TREE_SET_RC default to the tree
# stage's database before repair, the fast corner's Liberty files and the platform's wire model.
set mode $::env(TREE_MODE)
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set libraries [setting TREE_LIBS [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
set database [setting TREE_DB $::env(RESULTS_DIR)/4_1_cts_tree.odb]
set wire_model [setting TREE_SET_RC $::env(PLATFORM_DIR)/setRC.tcl]
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $database
set block [ord::get_db_block]

# Placement parasitics, with the flow's clock wire model
source $wire_model
set_wire_rc -clock -layers {M5 M6}

# Constraints as sign-off reads them
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc constraints/dbf_$mode.sdc
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

estimate_parasitics -placement

# Endpoints by hold slack
set counts [dict create scan 0 data 0 memory 0 port 0 other 0]
set below_margin 0
set worst 0.0
# find_timing_paths takes its bound in the library's time unit and returns slack in seconds.
foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
    -slack_max [sta::time_sta_ui 8e-12]] {
  set slack [$end slack]
  if {$below_margin == 0 || $slack < $worst} {
    set worst $slack
  }
  incr below_margin
  if {$slack >= 0} continue
  set pin [$end pin]
  if {[$pin is_top_level_port]} {
    dict incr counts port
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  set port [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    dict incr counts memory
  } elseif {[string match SDF* [$master getName]] && $port eq "SI"} {
    dict incr counts scan
  } elseif {[string match SDF* [$master getName]] && $port eq "D"} {
    dict incr counts data
  } else {
    dict incr counts other
  }
}
set failing [tcl::mathop::+ {*}[dict values $counts]]
set worst_text [expr {$below_margin ? [format "%.1f ps" [expr {$worst * 1e12}]] : "none below 8 ps"}]
puts [format "tree_hold: %s fast: %d endpoints below 0 ps (%s), %d below 8 ps, worst %s" $mode $failing \
  [join [lmap {kind count} $counts {string cat "$kind $count"}] ", "] $below_margin $worst_text]
