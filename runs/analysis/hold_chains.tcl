# Hold buffers, the endpoints they serve, and those endpoints' hold slack with and without the buffers' delay.
# Sourced after load.tcl. Writes hold_endpoints_MODE_CORNER.tsv (and, at func fast, hold_buffers.tsv) to ANALYSIS_OUT.
set out_dir $::env(ANALYSIS_OUT)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set uncertainty_hold 8e-12

# A hold buffer is a BUFx2 named holdN (repair_timing -hold) or eco_hold_N (ECO round four).
proc is_hold {inst} {
  expr {[regexp {^(hold[0-9]+|eco_hold_[0-9]+)$} [$inst getName]] && [string match BUFx2_* [[$inst getMaster] getName]]}
}
proc is_register {inst} {
  regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

# In shift mode OpenSTA passes no clock edge through an ICG whose SE is held at 1 (see checks/clock_tree.tcl): the
# platform's Liberty gives the ICG's clock arc 'when : "(ENA) + (!ENA * SE)"', which sign-off's own copy drops. The
# registers behind the gates would go unclocked. The case value of scan_en is moved from the port to the scan flops'
# SE pins: the flops stay in shift and the gates pass the clock, as in sign-off.
if {$analysis_mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set se_pins {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend se_pins [sta::find_pin [string map {\\ {}} [$inst getName]]/SE]
    }
  }
  set_case_analysis 1 $se_pins
  puts "hold_chains: shift: scan_en's case value moved to [llength $se_pins] flops' SE pins"
}

set holds {}
foreach inst [$block getInsts] {
  if {[is_hold $inst]} { lappend holds $inst }
}
puts "hold_chains: [llength $holds] hold buffers"

# Chains: each buffer's parent is the hold buffer driving its input, if any; the head has none.
proc parent {inst} {
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_hold [$driver getInst]]} { return [$driver getInst] }
  return ""
}
set heads {}
set depths {}
foreach h $holds {
  set depth 1
  set top $h
  while {[set up [parent $top]] ne ""} { set top $up; incr depth }
  dict set heads [$h getName] [$top getName]
  dict set depths [$h getName] $depth
}

# Endpoint kind of a timing endpoint pin
proc endpoint_kind {pin} {
  if {[$pin is_top_level_port]} { return "output port" }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set port [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} { return "memory input" }
  if {[string match ICG* [[$inst getMaster] getName]]} { return "other (clock gate $port)" }
  if {[is_register $inst]} {
    switch $port {
      SI { return "scan SI" }
      D { return "functional D" }
      SE { return "other (scan enable)" }
      default { return "other (register $port)" }
    }
  }
  return "other ([[$inst getMaster] getName] $port)"
}

# Endpoints served by each buffer: the timing endpoints in the fanout of its output
set endpoints {}
set buffer_rows {}
foreach h $holds {
  set name [$h getName]
  set served [get_fanout -from [sta::find_pin $name/Y] -endpoints_only -flat]
  set names {}
  foreach pin $served {
    set pin_name [get_full_name $pin]
    lappend names $pin_name
    if {![dict exists $endpoints $pin_name]} { dict set endpoints $pin_name [list $pin [endpoint_kind $pin] 0] }
  }
  # Direct: the endpoint's own net is driven by a hold buffer.
  set loads {}
  foreach iterm [[[$h findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [is_hold [$iterm getInst]]} continue
    set load_name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend loads $load_name
    if {[dict exists $endpoints $load_name]} { dict set endpoints $load_name [lreplace [dict get $endpoints $load_name] 2 2 1] }
  }
  foreach bterm [[[$h findITerm Y] getNet] getBTerms] {
    lappend loads [$bterm getName]
    if {[dict exists $endpoints [$bterm getName]]} {
      dict set endpoints [$bterm getName] [lreplace [dict get $endpoints [$bterm getName]] 2 2 1]
    }
  }
  lassign [$h getLocation] x y
  lappend buffer_rows [list $name [[$h getMaster] getName] [format %.3f [expr {double($x) / $dbu}]] \
    [format %.3f [expr {double($y) / $dbu}]] [dict get $heads $name] [dict get $depths $name] [join $loads ,] [join $names ,]]
}
puts "hold_chains: [dict size $endpoints] endpoints served"

# Clock arrival (early, ps) at the launching register of a path, or the start's own arrival for a port
proc launch_arrival {path} {
  set start [$path start_path]
  set start_pin [$start pin]
  set pins [$path pins]
  set at [lsearch -exact [lmap pin $pins {get_full_name $pin}] [get_full_name $start_pin]]
  set next [lindex $pins [expr {$at + 1}]]
  if {$next ne "" && ![$start_pin is_top_level_port] && [$next instance] eq [$start_pin instance]} {
    set vertex [lindex [$next vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} { set edge rise }
    set found [::clock_arrival::edges $vertex $edge min]
    if {[dict size $found]} {
      return [list [get_full_name $next] [tcl::mathfunc::min {*}[dict values $found]]]
    }
  }
  return [list [get_full_name $start_pin] [$start arrival]]
}

# Worst hold path to each endpoint: slack, hold buffers on it, launch and effective capture clock
proc hold_paths {pins} {
  set found {}
  foreach end [find_timing_paths -path_delay min -to $pins -group_path_count 10000000 -endpoint_path_count 1 \
      -slack_max 1e9] {
    set name [get_full_name [$end pin]]
    if {[dict exists $found $name] && [dict get $found $name slack] <= [$end slack]} continue
    set path [$end path]
    set buffers 0
    foreach pin [$path pins] {
      set inst [$pin instance]
      if {$inst ne "NULL" && [regexp {^(hold[0-9]+|eco_hold_[0-9]+)/Y$} [get_full_name $pin]]} { incr buffers }
    }
    lassign [launch_arrival $path] launch_pin launch
    # required = capture - CRPR + uncertainty + library hold, so capture less CRPR is this:
    set capture [expr {[$end data_required_time] - [$end margin] - $::uncertainty_hold}]
    dict set found $name [dict create slack [$end slack] buffers $buffers launch_pin $launch_pin launch $launch \
      capture $capture capture_pin [get_full_name [[$end target_clk_path] pin]] start [get_full_name [[$path start_path] pin]]]
  }
  return $found
}

set pins [lmap {name entry} $endpoints {lindex $entry 0}]
set now [hold_paths $pins]
puts "hold_chains: [dict size $now] endpoints timed with the buffers"

# The same with every hold buffer's cell delay set to zero: the wires, loads and slews stay as routed.
foreach h $holds {
  set_assigned_delay -cell -from [sta::find_pin [$h getName]/A] -to [sta::find_pin [$h getName]/Y] 0
}
set before [hold_paths $pins]
puts "hold_chains: [dict size $before] endpoints timed without them"

proc ps {value} { format %.2f [expr {$value * 1e12}] }
set file [open [file join $out_dir hold_endpoints_${analysis_mode}_$analysis_corner.tsv] w]
puts $file [join {endpoint kind direct slack_now buffers_on_path slack_before start_before launch_pin launch_before
  capture_pin capture_before skew_before} \t]
dict for {name entry} $endpoints {
  lassign $entry pin kind direct
  set row [list $name $kind $direct]
  if {[dict exists $now $name]} {
    lappend row [ps [dict get $now $name slack]] [dict get $now $name buffers]
  } else {
    lappend row - -
  }
  if {[dict exists $before $name]} {
    set b [dict get $before $name]
    lappend row [ps [dict get $b slack]] [dict get $b start] [dict get $b launch_pin] [ps [dict get $b launch]] \
      [dict get $b capture_pin] [ps [dict get $b capture]] [ps [expr {[dict get $b capture] - [dict get $b launch]}]]
  } else {
    lappend row - - - - - - -
  }
  puts $file [join $row \t]
}
close $file

if {$analysis_mode eq "func" && $analysis_corner eq "fast"} {
  set file [open [file join $out_dir hold_buffers.tsv] w]
  puts $file [join {buffer master x_um y_um head depth loads endpoints} \t]
  foreach row $buffer_rows { puts $file [join $row \t] }
  close $file
}
# The endpoint with the lowest slack before repair, reported without and then with the buffers' delay
set lowest ""
dict for {name entry} $before {
  if {$lowest eq "" || [dict get $entry slack] < [dict get $before $lowest slack]} { set lowest $name }
}
set file [open [file join $out_dir hold_example_${analysis_mode}_$analysis_corner.txt] w]
sta::redirect_string_begin
report_checks -path_delay min -to [sta::find_pin $lowest] -format full -digits 1
puts $file "Hold buffers' cell delay set to zero:\n[sta::redirect_string_end]"
# Annotations off again, so that scripts sourced after this one see the routed timing.
sta::remove_delay_slew_annotations
sta::redirect_string_begin
report_checks -path_delay min -to [sta::find_pin $lowest] -format full -digits 1
puts $file "As routed:\n[sta::redirect_string_end]"
close $file
puts "hold_chains: $analysis_mode $analysis_corner done"
