# Insertion delay, skew and clock-pin slew of both clocks, one mode and corner per session (CLOCK_*),
# or with CLOCK_SUMMARY the sessions' rows gathered, ending in "clock_tree: PASS" only when all passed.
set clocks {clk_core clk_reg}
set modes {func shift}
set corners {slow typical fast}
# Sign-off names the parasitics of each corner by its kit corner.
set kit_corners {slow SS typical TT fast FF}
# Sign-off's clock-pin slew limit for ASAP7 at typical, reported for information only
set signoff_slew 60.0

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "clock_tree: FAIL $message"
}

proc stats {values} {
  set values [lsort -real $values]
  return [list [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# Summary of the sessions
if {[info exists ::env(CLOCK_SUMMARY)]} {
  set columns {clock mode corner min_ps max_ps mean_ps skew_ps worst_slew_ps flop_slew_ps memory_slew_ps flops
    memories memory_min_ps memory_max_ps setup_skew_ps hold_skew_ps parasitics}
  set rows {}
  foreach mode $modes {
    foreach corner $corners {
      set path [file join $::env(CLOCK_DIR) ${mode}_$corner.tsv]
      if {![file exists $path]} {
        fail "$mode $corner: no results ($path)"
        continue
      }
      set file [open $path]
      set lines [split [string trim [read $file]] \n]
      close $file
      set status ""
      set seen {}
      foreach line $lines {
        set fields [split $line \t]
        switch [lindex $fields 0] {
          status { set status [lindex $fields 1] }
          note { puts "clock_tree: $mode $corner: [lindex $fields 1]" }
          clock {
            if {[llength $fields] != [llength $columns] + 1} {
              fail "$mode $corner: unparsed row \"$line\""
              continue
            }
            lappend rows [lrange $fields 1 end]
            lappend seen [lindex $fields 1]
          }
          default { fail "$mode $corner: unparsed line \"$line\"" }
        }
      }
      if {$status ne "PASS"} {
        fail "$mode $corner: the session did not pass ([expr {$status eq {} ? {no status} : $status}])"
      }
      foreach clock $clocks {
        if {$clock ni $seen} {
          fail "$mode $corner: no figures for $clock"
        }
      }
    }
  }

  set file [open $::env(CLOCK_SUMMARY) w]
  puts $file [join $columns \t]
  foreach row $rows {
    puts $file [join $row \t]
  }
  close $file
  puts [format "clock_tree: %-8s %-5s %-7s %7s %7s %7s %6s %6s %6s %8s %8s  %s" clock mode corner min max mean skew \
    slew flops setup hold parasitics]
  foreach row [lsort -index 0 $rows] {
    lassign $row clock mode corner low high mean skew slew flop_slew memory_slew flops memories memory_low \
      memory_high setup hold parasitics
    puts [format "clock_tree: %-8s %-5s %-7s %7.1f %7.1f %7.1f %6.1f %6.1f %6.1f %8s %8s  %s" $clock $mode $corner \
      $low $high $mean $skew $slew $flop_slew $setup $hold $parasitics]
  }
  puts "clock_tree: ps at register clock pins; min, max, mean and skew over the flops, slew over flops and memories"
  puts "clock_tree: setup and hold are report_clock_skew's, clock gates included; no skew limit is applied"
  puts "clock_tree: [llength $rows] rows in $::env(CLOCK_SUMMARY)"
  if {[llength $failures]} {
    puts "clock_tree: FAIL [llength $failures] failures"
    exit 1
  }
  puts "clock_tree: PASS ([llength $rows] clock, mode and corner rows)"
  exit 0
}

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
if {$mode ni $modes || $corner ni $corners} {
  puts "clock_tree: FAIL unknown mode $mode or corner $corner"
  exit 1
}
set rows_path [file join $::env(CLOCK_DIR) ${mode}_$corner.tsv]
file delete $rows_path
set notes {}
proc note {message} {
  lappend ::notes $message
  puts "clock_tree: $::mode $::corner: $message"
}

# Inputs are looked at before the long reads.
set spef ""
if {[info exists ::env(CLOCK_SPEF_DIR)] && $::env(CLOCK_SPEF_DIR) ne ""} {
  foreach name [list [dict get $kit_corners $corner] $corner] {
    set path [file join $::env(CLOCK_SPEF_DIR) $name.spef]
    if {[file readable $path]} {
      set spef $path
      break
    }
  }
  if {$spef eq ""} {
    fail "no [dict get $kit_corners $corner].spef or $corner.spef in $::env(CLOCK_SPEF_DIR)"
  }
}
set sdc constraints/dbf_$mode.sdc
foreach path [concat [list $::env(CLOCK_DB) $sdc] $::env(CLOCK_LIBS)] {
  if {![file readable $path]} {
    fail "can't read $path"
  }
}
if {![llength $::env(CLOCK_LIBS)]} {
  fail "no Liberty files for $corner"
}
if {[llength $failures]} {
  puts "clock_tree: FAIL $mode $corner"
  exit 1
}

foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
read_db $::env(CLOCK_DB)

# Parasitics
if {$spef ne ""} {
  set file [open $spef]
  set header [read $file 4096]
  close $file
  # The SPEF is read with its own hierarchy divider.
  set divider /
  regexp -line {^\*DIVIDER\s+(\S)} $header -> divider
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  set parasitics [file tail $spef]
} else {
  # The estimate uses the flow's clock wire model of M5 and M6.
  source $::env(CLOCK_SET_RC)
  set_wire_rc -clock -layers {M5 M6}
  estimate_parasitics -placement
  set parasitics estimate
  note "no SPEF given, placement parasitics estimated"
}

# Limits on transitions that the SDC sets are kept, so that they can be checked at the clock pins.
set max_transitions {}
rename ::sta::set_max_transition ::sta::sdc_max_transition
proc ::sta::set_max_transition {args} {
  lappend ::max_transitions $args
  uplevel 1 [list ::sta::sdc_max_transition {*}$args]
}
catch {rename ::set_max_transition ""}
proc ::set_max_transition {args} {
  uplevel 1 [list ::sta::set_max_transition {*}$args]
}

# Arrivals are taken as the SDC's port budgets take them.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Clock nets without parasitics, from a SPEF only
if {$spef ne ""} {
  set drivers [dict create]
  foreach net [sta::find_all_clk_nets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [string map {\\ {}} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] [$net getName]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set drivers [$bterm getName] [$net getName]
      }
    }
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set bare 0
  foreach line [split $report \n] {
    set name [string map {\\ {}} [string trim $line]]
    if {[dict exists $drivers $name]} {
      incr bare
    }
  }
  if {$bare} {
    fail "$bare of [dict size $drivers] clock nets have no parasitics in [file tail $spef]"
  }
}

# Arrivals at register clock pins, midway between early and late, memories apart. Every register
# must be clocked in both modes with the platform's own Liberty.
proc measure {} {
  set unclocked 0
  set arrivals [::clock_arrival::latencies]
  set clocked [dict create]
  dict for {clock pins} $arrivals {
    dict for {pin corners} $pins {
      dict set clocked $pin 1
    }
  }
  foreach pin [sta::all_registers -clock_pins] {
    if {![dict exists $clocked $pin]} {
      incr unclocked
    }
  }
  return [list $arrivals $unclocked]
}
lassign [measure] arrivals unclocked
if {$unclocked} {
  fail "$unclocked register clock pins have no clock arrival"
}

# Skew as OpenSTA reports it, clock gates included
proc reported_skew {side} {
  sta::redirect_string_begin
  report_clock_skew -$side
  set report [sta::redirect_string_end]
  set skews [dict create]
  set clock ""
  foreach line [split $report \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {[regexp "^\\s*(-?\[0-9.\]+) $side skew" $line -> value] && $clock ne ""} {
      dict set skews $clock $value
    }
  }
  return $skews
}
set setup_skews [reported_skew setup]
set hold_skews [reported_skew hold]

# SDC limit on clock transitions
set sdc_limit ""
foreach call $max_transitions {
  if {"-data_path" in $call} continue
  foreach word $call {
    if {[string is double -strict $word]} {
      set sdc_limit [expr {$sdc_limit eq "" ? $word : min($sdc_limit, $word)}]
      break
    }
  }
}
if {$sdc_limit eq ""} {
  note "the SDC sets no max transition"
} else {
  note "the SDC sets a max transition of $sdc_limit ps ([llength $max_transitions] commands)"
}

set rows {}
foreach clock $clocks {
  if {![dict exists $arrivals $clock]} {
    fail "$clock reaches no register"
    continue
  }
  set flops {}
  set memories {}
  set worst [dict create flop {0.0 -} memory {0.0 -}]
  dict for {pin times} [dict get $arrivals $clock] {
    set time [expr {[lindex [dict values $times] 0] * 1e12}]
    set name [get_full_name $pin]
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      set kind memory
      lappend memories [list $name $time]
    } else {
      set kind flop
      lappend flops $time
    }
    set slew [get_property $pin slew_max]
    if {$slew > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slew $name]
    }
  }
  set flop_slew [lindex [dict get $worst flop] 0]
  set memory_slew [expr {[llength $memories] ? [format %.1f [lindex [dict get $worst memory] 0]] : "-"}]
  set worst_slew [tcl::mathfunc::max $flop_slew [lindex [dict get $worst memory] 0]]
  if {![llength $flops]} {
    fail "$clock reaches no flop"
    continue
  }
  lassign [stats $flops] low high mean
  set skew [expr {$high - $low}]
  puts [format "clock_tree: %s %s %s: %d flops, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" $mode $corner \
    $clock [llength $flops] $low $high $mean $skew]
  foreach memory [lsort -index 0 $memories] {
    puts [format "clock_tree: %s %s %s: memory %s %.1f ps" $mode $corner $clock {*}$memory]
  }
  set memory_low -
  set memory_high -
  if {[llength $memories]} {
    lassign [stats [lmap memory $memories {lindex $memory 1}]] memory_low memory_high
    set memory_low [format %.1f $memory_low]
    set memory_high [format %.1f $memory_high]
  }
  set setup [expr {[dict exists $setup_skews $clock] ? [dict get $setup_skews $clock] : "-"}]
  set hold [expr {[dict exists $hold_skews $clock] ? [dict get $hold_skews $clock] : "-"}]
  puts [format "clock_tree: %s %s %s: report_clock_skew setup %s ps, hold %s ps" $mode $corner $clock $setup $hold]
  foreach kind {flop memory} {
    lassign [dict get $worst $kind] slew name
    if {$name ne "-"} {
      puts [format "clock_tree: %s %s %s: worst %s clock-pin slew %.1f ps at %s" $mode $corner $clock $kind \
        $slew $name]
    }
  }
  if {$sdc_limit ne "" && $worst_slew > $sdc_limit} {
    fail [format "%s clock-pin slew %.1f ps over the SDC's %s ps" $clock $worst_slew $sdc_limit]
  }
  if {$corner eq "typical"} {
    puts [format "clock_tree: %s %s %s: worst slew %.1f ps against sign-off's %.0f ps at typical (information)" \
      $mode $corner $clock $worst_slew $signoff_slew]
  }
  lappend rows [list clock $clock $mode $corner [format %.1f $low] [format %.1f $high] [format %.1f $mean] \
    [format %.1f $skew] [format %.1f $worst_slew] [format %.1f $flop_slew] $memory_slew [llength $flops] \
    [llength $memories] $memory_low $memory_high $setup $hold $parasitics]
}

# Every memory clock pin must be on one of the clocks.
set memory_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
    incr memory_pins
  }
}
set clocked_memories [tcl::mathop::+ {*}[lmap row $rows {lindex $row 12}]]
if {$clocked_memories != $memory_pins} {
  fail "$clocked_memories of $memory_pins memory clock pins have a clock arrival"
}

set file [open $rows_path w]
foreach message $notes {
  puts $file "note\t$message"
}
foreach row $rows {
  puts $file [join $row \t]
}
puts $file "status\t[expr {[llength $failures] ? [join $failures {; }] : {PASS}}]"
close $file
if {[llength $failures]} {
  puts "clock_tree: FAIL $mode $corner"
  exit 1
}
puts "clock_tree: $mode $corner done"
