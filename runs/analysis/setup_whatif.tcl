# What-if at SS: setup slack with the paths through the write crossbar's rotation selects, or through the
# horizontal wait FIFO's read pointer, taken out of timing. Sourced after load.tcl (func slow), last in its session.
# Writes setup_whatif_MODE_CORNER.txt to ANALYSIS_OUT.
set out_dir $::env(ANALYSIS_OUT)
set block [ord::get_db_block]
set report [open [file join $out_dir setup_whatif_${analysis_mode}_$analysis_corner.txt] w]
proc say {text} { puts $::report $text; puts "setup_whatif: $text" }
proc clean {name} { string map {\\ {}} $name }

# Logic inputs reached from a net through buffers only
proc buffered_loads {net} {
  set count 0
  set ::buffers_seen 0
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend frontier [[$inst findITerm Y] getNet]
        incr ::buffers_seen
      } else {
        incr count
      }
    }
  }
  return $count
}

# Registers of the FIFO: horizontal_wait[entry][bit] and the read pointer
set entries {}
set pointer {}
foreach inst [$block getInsts] {
  set name [clean [$inst getName]]
  if {[regexp {^u_line_store\.horizontal_wait\[(\d)\]\[(\d+)\]\$} $name -> entry bit]} {
    dict set entries $bit $entry $inst
  } elseif {[regexp {^u_line_store\.horizontal_wait_read\[\d\]\$} $name]} {
    lappend pointer $inst
  }
}

# The base field is bits 3:1 of an entry (event_line is bit 0). For each bit, the cells within four
# levels of entry 0's output whose signal reaches more than 300 logic inputs through buffers are the
# read mux's outputs (the select and its complement), which select one stage of the rotation.
set selects {}
foreach bit {1 2 3} {
  set inst [dict get $entries $bit 0]
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { lappend frontier [$iterm getNet] }
  }
  set found {}
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set cell [$iterm getInst]
        if {[[$cell getMaster] isBlock] || [regexp {^(SDF|DFF)} [[$cell getMaster] getName]]} continue
        set out [[lindex [lmap i [$cell getITerms] { if {[$i getIoType] ne "OUTPUT"} continue; set i }] 0] getNet]
        if {$out eq "NULL"} continue
        set count [buffered_loads $out]
        if {![string match BUF* [[$cell getMaster] getName]] && $count > 300} {
          dict set found [clean [$cell getName]] [list $cell $count $::buffers_seen]
        }
        lappend next $out
      }
    }
    set frontier [lsort -unique $next]
  }
  dict for {name entry} $found {
    lassign $entry cell count buffers
    say "base\[[expr {$bit - 1}]\] (entry bit $bit): read mux output $name ([[$cell getMaster] getName]), $count logic inputs through $buffers buffers"
    lappend selects $cell
  }
}

proc memory_wdata_ends {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_line_store\.memory_wdata\[\d\]\[\d+\]\$} [clean [$inst getName]]]} {
      lappend pins [sta::find_pin [clean [$inst getName]]/D]
    }
  }
  return $pins
}
set wdata [memory_wdata_ends]

proc summary {label} {
  set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
  set ends [find_timing_paths -path_delay max -to $::wdata -group_path_count 1000000 -endpoint_path_count 1]
  set slacks [lsort -real [lmap end $ends { expr {[$end slack] * 1e12} }]]
  set within [llength [lmap end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 60] { set end }]]
  say [format "%-44s worst %6.1f ps; memory_wdata D (%d): worst %6.1f, median %6.1f ps; endpoints within 60 ps: %d" \
    $label $worst [llength $slacks] [lindex $slacks 0] [lindex $slacks [expr {[llength $slacks] / 2}]] $within]
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
  set text [sta::redirect_string_end]
  puts $::report $text
}

summary "as routed"
foreach cell $selects {
  set_disable_timing [get_cells [clean [$cell getName]]]
}
summary "without paths through the base selects"
foreach inst $pointer {
  set_disable_timing -from CLK -to QN [get_cells [clean [$inst getName]]]
}
summary "and without paths from the read pointer"
close $report
puts "setup_whatif: $analysis_mode $analysis_corner done"
