# Worst setup path, its widest net and what that net selects. Sourced after load.tcl (func slow).
# Writes setup_path_MODE_CORNER.txt to ANALYSIS_OUT.
set out_dir $::env(ANALYSIS_OUT)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open [file join $out_dir setup_path_${analysis_mode}_$analysis_corner.txt] w]
proc say {text} { puts $::report $text; puts "setup_path: $text" }

proc captured {script} {
  sta::redirect_string_begin
  uplevel 1 $script
  return [sta::redirect_string_end]
}

say "worst setup slack [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps ($analysis_mode $analysis_corner)"
# The worst of the groups' worst paths. A report_checks frees the path ends found before it, so the
# endpoint's name is kept and its path found again afterwards.
set end ""
foreach path_end [find_timing_paths -path_delay max -group_path_count 1] {
  if {$end eq "" || [$path_end slack] < [$end slack]} { set end $path_end }
}
set end_pin [get_full_name [$end pin]]
puts $report [captured {
  report_checks -path_delay max -to [sta::find_pin $end_pin] -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1
}]
set end [lindex [find_timing_paths -path_delay max -to [sta::find_pin $end_pin]] 0]

# Net of each stage of the data path, with its driver, pins and routed length
set pins [lreverse [[$end path] pins]]
set widest ""
set widest_loads 0
say "stages of the data path: driver, net, loads, routed length"
foreach pin $pins {
  if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  set length [analysis_wire_um $net]
  say [format "  %-60s %-14s %4d loads %8s um" [get_full_name $pin] [$net getName] $loads $length]
  if {$loads > $widest_loads} {
    set widest $net
    set widest_loads $loads
  }
}

# The widest net: its driver's fanin, its loads by cell, and the registers its loads reach
set driver [$widest getFirstOutput]
say "widest net [$widest getName]: $widest_loads loads, driven by [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
# Up through the buffers above it to the logic cell that makes the signal
set source $driver
while {[string match BUF* [[[$source getInst] getMaster] getName]]} {
  set source [[[[$source getInst] findITerm A] getNet] getFirstOutput]
}
set source_pin [sta::find_pin [string map {\\ {}} "[[$source getInst] getName]/[[$source getMTerm] getName]"]]
say "logic source [get_full_name $source_pin] on net [[$source getNet] getName]"
foreach start [get_fanin -to $source_pin -startpoints_only -flat] {
  say "  its fanin starts at [get_full_name $start]"
}

# Every cell below the source through buffers: the signal's real loads
set frontier [list [$source getNet]]
set buffers 0
set cells {}
set load_pins {}
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      incr buffers
      lappend frontier [[$inst findITerm Y] getNet]
    } else {
      dict incr cells [regsub {_ASAP7.*} $master {}]
      lappend load_pins [sta::find_pin [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]]
    }
  }
}
say "the signal reaches [llength $load_pins] logic inputs through $buffers buffers: [lsort -stride 2 -index 1 -integer -decreasing $cells]"
set groups {}
set reached {}
foreach pin $load_pins {
  foreach ending [get_fanout -from $pin -endpoints_only -flat] { dict set reached [get_full_name $ending] 1 }
}
foreach ending [dict keys $reached] {
  regsub {\[[0-9]+\](\$[^/]*)?/.*$} $ending {[*]} group
  regsub {/[^/]*$} $group {} group
  dict incr groups $group
}
say "registers its loads reach: [dict size $reached] endpoints"
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
  say [format "  %5d %s" $count $group]
}

# Spread of the widest net's loads
set xs {}
set ys {}
foreach iterm [$widest getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  lappend xs [expr {double($x) / $dbu}]
  lappend ys [expr {double($y) / $dbu}]
}
say [format "widest net's pins span x %.1f to %.1f um, y %.1f to %.1f um" [tcl::mathfunc::min {*}$xs] \
  [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]

# Setup endpoints within 60 ps, by the register their worst path starts from
set starts {}
set first {}
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 60]
say "[llength $ends] setup endpoints within 60 ps, by the register their worst path starts from"
foreach path_end $ends {
  set start [get_full_name [[[$path_end path] start_path] pin]]
  regsub {/[^/]*$} $start {} start
  dict incr starts $start
  if {![dict exists $first $start]} {
    dict set first $start [format %.1f [expr {[$path_end slack] * 1e12}]]
  }
}
foreach {start count} [lsort -stride 2 -index 1 -integer -decreasing $starts] {
  say [format "  %4d endpoints, worst %7s ps, from %s" $count [dict get $first $start] $start]
}
close $report
puts "setup_path: $analysis_mode $analysis_corner done"
