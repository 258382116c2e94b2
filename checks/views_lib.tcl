# Timing models against the flat block, port by port: one side and corner per session (MODEL_SIDE flat
# or model), or with MODEL_SIDE summary all corners compared, ending in "views_lib: PASS" when all agree.
set corners {SS TT FF}
set side $::env(MODEL_SIDE)
set dir $::env(MODEL_DIR)

# Tolerance in ps. write_timing_model sets the derates aside while it measures, so the model's setup
# and hold values lack the 5% that the flat timing adds to the data path and the capturing clock.
# The fixed part covers the ideal clock edge that the model's arcs start from, lumped pin loads,
# table interpolation and the longest clock-to-output path, which the model also gives for hold.
set fixed_tolerance 15.0
set derate_share 0.05

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "views_lib: FAIL $message"
}

proc finish {} {
  if {[llength $::failures]} {
    exit 1
  }
  exit 0
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  return $lines
}

proc write_lines {path lines} {
  set file [open $path w]
  puts $file [join $lines \n]
  close $file
}

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

proc status_line {} {
  return "status\t[expr {[llength $::failures] ? [join $::failures {; }] : {PASS}}]"
}

proc end_kind {end} {
  foreach kind {path_delay output_delay gated_clock data_check latch_check check} {
    if {[$end is_$kind]} {
      return $kind
    }
  }
  return other
}

# Delay inside the block on a port's path: from the input to the capturing register plus that
# register's clock insertion, or from the clock edge to the output.
proc path_span {end direction} {
  set arrival [$end data_arrival_time]
  if {$direction eq "output"} {
    return [ps $arrival]
  }
  set start [[$end path] start_path]
  return [ps [expr {$arrival - [$start arrival] + abs([$end target_clk_delay])}]]
}

# Worst setup and hold slack of the paths from an input or to an output, each with its kind of
# path end and span; "-" where no constrained path passes the port.
proc port_slacks {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set rows [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports} {
      dict set rows $name [list clock - - - - - -]
      continue
    }
    set from [expr {$direction eq "output" ? "-to" : "-from"}]
    set row [list $direction]
    foreach delay {max min} {
      set worst -
      set kind -
      set span -
      foreach end [find_timing_paths $from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} continue
        set slack [ps [$end slack]]
        if {$worst eq "-" || $slack < $worst} {
          set worst $slack
          set kind [end_kind $end]
          set span [path_span $end $direction]
        }
      }
      lappend row $worst $kind $span
    }
    dict set rows $name $row
  }
  return $rows
}

# One row per port: derated setup and hold, then the same without derates
proc rows_lines {derated nominal} {
  set lines {}
  dict for {name row} $derated {
    if {![dict exists $nominal $name]} {
      fail "$name missing from the second timing pass"
      continue
    }
    lappend lines [join [concat port $name $row [lrange [dict get $nominal $name] 1 end]] \t]
  }
  return $lines
}

proc read_parasitics {spef} {
  set file [open $spef]
  set header [read $file 4096]
  close $file
  set divider /
  regexp -line {^\*DIVIDER\s+(\S)} $header -> divider
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

# Flat block
if {$side eq "flat"} {
  set corner $::env(MODEL_CORNER)
  set rows_path [file join $dir flat_$corner.tsv]
  file delete $rows_path
  set sdc constraints/dbf_func.sdc
  foreach path [concat [list $::env(MODEL_DB) $::env(MODEL_SPEF) $sdc] $::env(MODEL_LIBS)] {
    if {![file readable $path]} {
      fail "$corner flat: can't read $path"
    }
  }
  if {![llength $::env(MODEL_LIBS)]} {
    fail "$corner flat: no Liberty files"
  }
  if {[llength $failures]} {
    finish
  }

  foreach library $::env(MODEL_LIBS) {
    read_liberty $library
  }
  read_db $::env(MODEL_DB)
  read_parasitics $::env(MODEL_SPEF)
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # The wrapper's constraints are the timer's own copy of the functional ones. A budget counted
  # from a register inside the block becomes one on the clock alone, moved by that register's
  # clock arrival: the late one for -max, the early one for -min. Commands that name cells, pins
  # or nets of the block have nothing to refer to in the wrapper and are left out.
  set written [file join $dir flat_$corner.sdc]
  write_sdc -no_timestamp $written
  set commands {}
  set command ""
  foreach line [read_lines $written] {
    if {[regexp {^\s*#} $line] || [string trim $line] eq ""} continue
    if {[string index $line end] eq "\\"} {
      append command [string range $line 0 end-1] " "
      continue
    }
    lappend commands [string trim "$command$line"]
    set command ""
  }

  set kept {}
  set budgets {}
  set left_out [dict create]
  set latency_ignored {}
  foreach command $commands {
    set name [lindex [split $command] 0]
    if {$name eq "current_design"} continue
    if {[regexp {^(set_(?:input|output)_delay)\s+(\S+)\s+(.*)$} $command -> name value rest] &&
        [regexp {\-reference_pin\s+\[get_pins\s+\{([^\}]*)\}\]} $rest -> pin]} {
      if {![regexp {\-clock\s+\[get_clocks\s+\{([^\}]*)\}\]} $rest -> clock] || [string match "*-clock_fall*" $rest]} {
        fail "$corner flat: unsupported port delay \"$command\""
        continue
      }
      regsub {\-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]\s*} $rest {} rest
      set sides {}
      foreach flag {max min} {
        if {"-$flag" in [split $rest]} {
          lappend sides $flag
        }
      }
      if {![llength $sides]} {
        foreach flag {max min} {
          lappend budgets [list $name $value "-$flag $rest" $pin $clock $flag]
        }
      } else {
        foreach flag $sides {
          lappend budgets [list $name $value $rest $pin $clock $flag]
        }
      }
      continue
    }
    if {[regexp {\[get_(cells|pins|nets|lib_cells)\s} $command -> kind]} {
      dict incr left_out "$name on $kind"
      continue
    }
    if {$name eq "set_max_delay" && [string match "*-ignore_clock_latency*" $command]} {
      foreach {- port} [regexp -all -inline {\[get_ports\s+\{([^\}]*)\}\]} $command] {
        lappend latency_ignored $port
      }
    }
    lappend kept $command
  }
  if {![llength $budgets]} {
    fail "$corner flat: no port budget refers to a register"
  }

  # Budgets at the reference registers' arrivals of the current timing pass
  proc budget_lines {budgets pass} {
    sta::worst_slack_cmd max
    set lines {}
    set arrivals [dict create]
    foreach budget $budgets {
      lassign $budget name value rest pin clock side
      if {![dict exists $arrivals $pin $clock $side]} {
        set found [::clock_arrival::edges [lindex [[get_pins $pin] vertices] 0] rise $side]
        set times [dict filter $found key [list $clock * rise]]
        if {[dict size $times] != 1} {
          fail "$::corner flat: no single rising arrival of $clock at $pin"
          continue
        }
        dict set arrivals $pin $clock $side [ps [lindex [dict values $times] 0]]
      }
      set arrival [dict get $arrivals $pin $clock $side]
      set shift [expr {$name eq "set_input_delay" ? $arrival : -$arrival}]
      lappend lines "$name [format %.4f [expr {$value + $shift}]] $rest"
    }
    dict for {pin clocks} $arrivals {
      dict for {clock sides} $clocks {
        set late -
        set early -
        if {[dict exists $sides max]} {
          set late [dict get $sides max]
        }
        if {[dict exists $sides min]} {
          set early [dict get $sides min]
        }
        puts "views_lib: $::corner flat $pass: budgets of $clock from $pin, late $late ps, early $early ps"
        lappend ::header "reference\t$pass\t$clock\t$pin\t$late\t$early"
      }
    }
    return $lines
  }

  set header {}
  dict for {what count} $left_out {
    lappend header "left_out\t$what\t$count"
    puts "views_lib: $corner flat: left out of the wrapper: $count $what"
  }
  foreach port [lsort -unique $latency_ignored] {
    lappend header "latency_ignored\t$port"
  }
  write_lines [file join $dir wrapper_$corner.sdc] [concat $kept [budget_lines $budgets derated]]
  set derated [port_slacks]

  # Without derates the reference arrivals move, and so do the budgets. The model side reads
  # these lines in its own second pass, without -add_delay so that they replace the first.
  unset_timing_derate
  set nominal_budgets [lmap line [budget_lines $budgets nominal] {string map {" -add_delay" ""} $line}]
  write_lines [file join $dir wrapper_${corner}_nominal.sdc] $nominal_budgets
  set nominal [port_slacks]

  write_lines $rows_path [concat $header [rows_lines $derated $nominal] [list [status_line]]]
  puts "views_lib: $corner flat done, [dict size $derated] ports"
  finish
}

# Model in a wrapper
if {$side eq "model"} {
  set corner $::env(MODEL_CORNER)
  set rows_path [file join $dir model_$corner.tsv]
  file delete $rows_path
  set wrapper_sdc [file join $dir wrapper_$corner.sdc]
  set nominal_sdc [file join $dir wrapper_${corner}_nominal.sdc]
  foreach path [concat [list $::env(MODEL_LIB) $wrapper_sdc $nominal_sdc] $::env(MODEL_LIBS)] {
    if {![file readable $path]} {
      fail "$corner model: can't read $path"
    }
  }
  if {[llength $failures]} {
    finish
  }

  foreach library $::env(MODEL_LIBS) {
    read_liberty $library
  }
  read_liberty $::env(MODEL_LIB)
  set cell [get_lib_cells -quiet dbf_$corner/dbf]
  if {$cell eq ""} {
    fail "$corner model: no cell dbf in a library dbf_$corner in [file tail $::env(MODEL_LIB)]"
    finish
  }

  # Wrapper: every pin of the model on a top port of the same name
  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set name [get_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      fail "$corner model: pin $name is $direction"
      continue
    }
    set range ""
    if {[$port is_bus]} {
      if {![regexp {\[(\d+):(\d+)\]$} [$port bus_name] -> high low]} {
        fail "$corner model: bus $name without a range"
        continue
      }
      set range " \[$high:$low\]"
    }
    lappend names $name
    lappend declarations "  $direction$range $name;"
    lappend connections "    .$name\($name\)"
  }
  $ports finish
  set wrapper [file join $dir wrapper_$corner.v]
  write_lines $wrapper [list "module dbf_wrapper ([join $names {, }]);" {*}$declarations \
    "  dbf u_dbf (\n[join $connections ",\n"]\n  );" endmodule]

  read_verilog $wrapper
  link_design dbf_wrapper
  read_sdc $wrapper_sdc
  set derated [port_slacks]
  unset_timing_derate
  read_sdc $nominal_sdc
  set nominal [port_slacks]

  write_lines $rows_path [concat [rows_lines $derated $nominal] [list [status_line]]]
  puts "views_lib: $corner model done, [dict size $derated] ports"
  finish
}

# Self-test copy of a model (MODEL_LIB into MODEL_BROKEN): the clock-to-output delays of
# out_tvalid scaled up by 20% and the setup check of cur_tvalid removed
proc group_end {text start} {
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        if {[incr depth -1] == 0} {
          return $index
        }
      }
    }
  }
  error "unbalanced group at $start"
}

if {$side eq "break"} {
  set file [open $::env(MODEL_LIB)]
  set text [read $file]
  close $file

  set start [string first {pin("out_tvalid")} $text]
  set scaled 0
  foreach table {cell_rise cell_fall} {
    set begin [string first "$table\(" $text $start]
    if {$start < 0 || $begin < 0 || $begin > [group_end $text $start]} continue
    set end [group_end $text $begin]
    set group [string range $text $begin $end]
    regexp {values\("([^"]*)"\)} $group -> values
    set values [join [lmap value [split $values ,] {format %.5f [expr {1.2 * [string trim $value]}]}] ,]
    regsub {values\("[^"]*"\)} $group "values(\"$values\")" group
    set text [string replace $text $begin $end $group]
    incr scaled
  }

  set start [string first {pin("cur_tvalid")} $text]
  set removed 0
  if {$start >= 0} {
    set check [string first "timing_type : setup_rising" $text $start]
    if {$check >= 0 && $check < [group_end $text $start]} {
      set begin [string last "timing()" $text $check]
      set text [string replace $text $begin [group_end $text $begin] ""]
      set removed 1
    }
  }
  if {$scaled != 2 || !$removed} {
    fail "the broken copy could not be made ($scaled tables scaled, $removed setup checks removed)"
    finish
  }
  set file [open $::env(MODEL_BROKEN) w]
  puts -nonewline $file $text
  close $file
  puts "views_lib: wrote [file tail $::env(MODEL_BROKEN)] with out_tvalid's clock-to-output delays up by 20%\
    and the setup check of cur_tvalid removed"
  finish
}

if {$side ne "summary"} {
  fail "unknown side $side"
  finish
}

# Summary of the sessions
if {[info exists ::env(MODEL_CORNERS)]} {
  set corners $::env(MODEL_CORNERS)
}

# {port {direction setup kind span hold kind span setup kind span hold kind span}} of one session
proc read_rows {corner what} {
  set path [file join $::dir ${what}_$corner.tsv]
  set rows [dict create]
  set notes [dict create]
  if {![file exists $path]} {
    fail "$corner $what: no results ($path)"
    return [list $rows $notes]
  }
  set status ""
  foreach line [read_lines $path] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      port {
        if {[llength $fields] != 15} {
          fail "$corner $what: unparsed row \"$line\""
          continue
        }
        dict set rows [lindex $fields 1] [lrange $fields 2 end]
      }
      reference - left_out - latency_ignored {
        dict lappend notes [lindex $fields 0] [lrange $fields 1 end]
      }
      status {
        set status [lindex $fields 1]
      }
      default {
        fail "$corner $what: unparsed line \"$line\""
      }
    }
  }
  if {$status ne "PASS"} {
    fail "$corner $what: the session did not pass ([expr {$status eq {} ? {no status} : $status}])"
  }
  return [list $rows $notes]
}

proc notes_of {notes key} {
  if {[dict exists $notes $key]} {
    return [dict get $notes $key]
  }
  return {}
}

set checks {setup 1 hold 4 nominal_setup 7 nominal_hold 10}
set compared {}
set table {}
foreach corner $corners {
  lassign [read_rows $corner flat] flat notes
  lassign [read_rows $corner model] model -
  if {![dict size $flat] || ![dict size $model]} continue
  set latency_ignored [concat {*}[notes_of $notes latency_ignored]]
  foreach note [notes_of $notes left_out] {
    puts "views_lib: $corner: left out of the wrapper: [lindex $note 1] [lindex $note 0]"
  }
  foreach note [notes_of $notes reference] {
    lassign $note pass clock pin late early
    if {$pass eq "derated"} {
      puts "views_lib: $corner: budgets of $clock from $pin at $late ps (late) and $early ps (early)"
    }
  }

  set counts [dict create compared 0 unconstrained 0 clock 0 latency 0]
  foreach name [lsort -dictionary [lsort -unique [concat [dict keys $flat] [dict keys $model]]]] {
    if {![dict exists $model $name]} {
      fail "$corner $name: a port of the flat block only"
      continue
    }
    if {![dict exists $flat $name]} {
      fail "$corner $name: a pin of the model only"
      continue
    }
    set flat_row [dict get $flat $name]
    set model_row [dict get $model $name]
    if {[lindex $flat_row 0] eq "clock" || [lindex $model_row 0] eq "clock"} {
      if {[lindex $flat_row 0] ne [lindex $model_row 0]} {
        fail "$corner $name: a clock on one side only"
      }
      dict incr counts clock
      continue
    }
    set port_compared 0
    dict for {check index} $checks {
      set flat_slack [lindex $flat_row $index]
      set model_slack [lindex $model_row $index]
      if {$flat_slack eq "-" && $model_slack eq "-"} continue
      if {$flat_slack eq "-" || $model_slack eq "-"} {
        set where [expr {$flat_slack eq "-" ? "model" : "flat block"}]
        fail "$corner $name $check: constrained in the $where only (flat $flat_slack, model $model_slack)"
        continue
      }
      set port_compared 1
      set difference [expr {$model_slack - $flat_slack}]
      set span [lindex $flat_row [expr {$index + 2}]]
      set tolerance [expr {$::fixed_tolerance + $::derate_share * $span}]
      set row [list $corner $name $check $flat_slack $model_slack [format %.2f $difference] \
        [format %.2f $tolerance] [lindex $flat_row [expr {$index + 1}]] $span]
      if {$name in $latency_ignored} {
        lappend row latency_ignored
      } else {
        lappend row compared
        lappend compared $row
        if {abs($difference) > $tolerance} {
          fail [format "%s %s %s: model %.2f ps against flat %.2f ps, %+.2f ps outside %.1f ps" $corner $name \
            $check $model_slack $flat_slack $difference $tolerance]
        }
      }
      lappend table $row
    }
    if {!$port_compared} {
      dict incr counts unconstrained
    } elseif {$name in $latency_ignored} {
      dict incr counts latency
    } else {
      dict incr counts compared
    }
  }
  puts "views_lib: $corner: [dict get $counts compared] ports compared, [dict get $counts unconstrained]\
    unconstrained on both sides, [dict get $counts clock] clocks, [dict get $counts latency] bounded by a\
    maximum delay without clock latency (not compared: [lsort -unique $latency_ignored])"
}

set file [open [file join $dir views_lib.tsv] w]
puts $file [join {corner port check flat_ps model_ps difference_ps tolerance_ps end span_ps compared} \t]
foreach row $table {
  puts $file [join $row \t]
}
close $file

# Worst ports of each corner, the largest differences and the least margin
proc show {title rows} {
  foreach row $rows {
    lassign $row corner name check flat_slack model_slack difference tolerance
    puts [format "views_lib: %-3s %-12s %-15s %-13s %9.2f %9.2f %+8.2f %6.1f" $corner $title $name $check \
      $flat_slack $model_slack $difference $tolerance]
  }
}

proc pick {rows index value} {
  set found {}
  foreach row $rows {
    if {[lindex $row $index] eq $value} {
      lappend found $row
    }
  }
  return $found
}

set ranges {}
puts [format "views_lib: %-3s %-12s %-15s %-13s %9s %9s %8s %6s" corner list port check flat model difference \
  tolerance]
foreach corner $corners {
  set rows [pick $compared 0 $corner]
  foreach check {setup hold} {
    show "worst $check" [lrange [lsort -real -index 3 [pick $rows 2 $check]] 0 2]
  }
  foreach row $rows {
    lappend row [expr {abs([lindex $row 5])}] [expr {[lindex $row 6] - abs([lindex $row 5])}]
    lappend measured $row
  }
  set measured [pick $measured 0 $corner]
  foreach check {setup hold} {
    set differences [lsort -real [lmap row [pick $rows 2 $check] {lindex $row 5}]]
    if {[llength $differences]} {
      lappend ranges [format "%s %s %+.2f to %+.2f ps" $corner $check [lindex $differences 0] [lindex $differences end]]
    }
  }
  show "largest diff" [lrange [lsort -real -decreasing -index end-1 $measured] 0 2]
  show "least margin" [lrange [lsort -real -index end $measured] 0 0]
  foreach row [pick [pick $table 0 $corner] end latency_ignored] {
    if {[lindex $row 2] in {setup hold}} {
      show "not compared" [list $row]
    }
  }
}
foreach range $ranges {
  puts "views_lib: model less flat, $range"
}
puts "views_lib: ps of slack; difference is model less flat, tolerance $fixed_tolerance ps plus\
  [expr {100 * $derate_share}]% of the block's delay on the path"
puts "views_lib: [llength $compared] comparisons in [file join $dir views_lib.tsv]"
if {[llength $failures]} {
  puts "views_lib: FAIL [llength $failures] failures"
  exit 1
}
puts "views_lib: PASS ([llength $compared] comparisons at [join $corners {, }])"
exit 0
