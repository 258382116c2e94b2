# CI check of a placed database in one mode (CHECK_DB, CHECK_MODE, CHECK_SDC). The last line is
# "check_flow: PASS" only when every check ran and passed.
set failures {}
proc fail {message} {
  lappend ::failures $message
  if {[llength $::failures] <= 30} {
    puts "check_flow: FAIL $message"
  }
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints: every object query must find something.
set unmatched {}
foreach command {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
  rename $command ::checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
foreach file $::env(CHECK_SDC) {
  read_sdc $file
}
foreach query $unmatched {
  fail "$::env(CHECK_MODE): matches nothing: $query"
}

# Exceptions must cover paths: each -from/-to pair of the crossing bounds has one.
foreach {from to} {
  u_reg_port.request_flag* u_reg_port.u_request_sync.stage1_q*
  u_reg_port.ack_flag* u_reg_port.u_ack_sync.stage1_q*
} {
  set paths [find_timing_paths -from [::checked_get_cells $from] -to [::checked_get_cells $to] -unconstrained]
  if {[llength $paths] == 0} {
    fail "$::env(CHECK_MODE): no path from $from to $to"
  }
}

# Endpoints without a constraint and registers without a clock, in both modes with the kit's own
# Liberty
set mode $::env(CHECK_MODE)
set report $::env(REPORTS_DIR)/check_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set file [open $report]
set unconstrained [regexp -all -line {^\s+\S+$} [read $file]]
close $file
if {$unconstrained} {
  fail "$mode: $unconstrained unconstrained endpoints or unclocked registers, listed in $report"
}
puts "check_flow: $mode: $unconstrained unconstrained endpoints or unclocked registers"

# The layout checks do not depend on the mode.
if {$::env(CHECK_MODE) ne "func"} {
  if {[llength $failures]} {
    puts "check_flow: $::env(CHECK_MODE): [llength $failures] failures"
    exit 1
  }
  puts "check_flow: PASS"
  exit 0
}

# Macros: fixed, inside the core, R0 or MY, no overlap, with their lower edges on the 2.16 um
# grid where rows and M4 tracks meet, so that the M4 pins keep to the tracks. Their x is free,
# since the groups stand back to back. Cell legality is left to sign-off, since CI stops before
# detailed placement.
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set grid [expr {round(2.16 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  if {[$box yMin] % $grid} {
    fail "macro $name is off the 2.16 um grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is turned to [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if {[llength $macros] != 8} {
  fail "[llength $macros] macros, expected 8"
}

# Supplies: every supply pin on a net of its kind, and each net a connected grid with pins
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 20} {
        puts "  open supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open} {
  fail "$open supply pins are not on a supply net"
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    fail "$name has no block pins"
    continue
  }
  # Cells are not on their rows before detailed placement, so only the grid, the memories and the
  # fixed cells are traced here. The logical check above covers the other cells.
  if {[catch {check_power_grid -net $name -floorplanning} message]} {
    fail "$name grid: $message"
  }
}

if {[llength $failures]} {
  puts "check_flow: $::env(CHECK_MODE): [llength $failures] failures"
  exit 1
}
puts "check_flow: PASS"
