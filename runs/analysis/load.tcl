# Loads the signed-off database at one mode and corner as checks/clock_tree.tcl and sign-off's timing do.
# Environment: ANALYSIS_MODE (func|shift), ANALYSIS_CORNER (slow|typical|fast), ANALYSIS_LIBS (libs.sh),
# ANALYSIS_DB and ANALYSIS_SPEF_DIR (default: round four and sign-off's parasitics). Run from the repository root.
set analysis_mode $::env(ANALYSIS_MODE)
set analysis_corner $::env(ANALYSIS_CORNER)
set analysis_db [expr {[info exists ::env(ANALYSIS_DB)] ? $::env(ANALYSIS_DB) : "build/flow/results/asap7/dbf/eco4/6_final.odb"}]
set analysis_spef_dir [expr {[info exists ::env(ANALYSIS_SPEF_DIR)] ? $::env(ANALYSIS_SPEF_DIR) : "build/signoff/dbf/parasitics"}]
set analysis_spef [file join $analysis_spef_dir [dict get {slow SS typical TT fast FF} $analysis_corner].spef]

suppress_message STA 1212
foreach library $::env(ANALYSIS_LIBS) {
  read_liberty $library
}
read_db $analysis_db

proc analysis_read_spef {} {
  set file [open $::analysis_spef]
  set header [read $file 4096]
  close $file
  set divider /
  regexp -line {^\*DIVIDER\s+(\S)} $header -> divider
  sta::set_path_divider $divider
  read_spef $::analysis_spef
  sta::set_path_divider /
}
analysis_read_spef

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc constraints/dbf_$analysis_mode.sdc
set_propagated_clock [all_clocks]
# As sign-off's timing: removal and clock-gate checks on, and the SPEF read again after the SDC, whose
# arrival queries leave each net's reduced model behind.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
analysis_read_spef
puts "load: $analysis_mode $analysis_corner [file tail $analysis_spef] [llength [[ord::get_db_block] getInsts]] instances"

# Routed length of a net (um), summed over its wire's path segments. report_wire_length says the same
# through the logger, which stops printing a message after some hundred calls.
proc analysis_wire_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set last ""
  while {1} {
    set op [$decoder next]
    # PATH, JUNCTION and SHORT start a new segment list; POINT and POINT_EXT extend it; END_DECODE is 12.
    if {$op == 12} break
    if {$op in {0 1 2}} { set last "" }
    if {$op in {4 5}} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        set total [expr {$total + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return [format %.2f [expr {double($total) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}
