# Insertion delay of every register clock pin with its leaf buffer, tree depth, leaf fanout and wire length.
# Sourced after load.tcl. Writes clock_sinks_MODE_CORNER.tsv and clock_cells_MODE_CORNER.tsv to ANALYSIS_OUT.
set out_dir $::env(ANALYSIS_OUT)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} { format %.2f [expr {double($value) / $::dbu}] }
proc centre {box} { list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] }
proc clean {name} { string map {\\ {}} $name }

# Routed length of a net (um), once per net
set lengths {}
proc routed_length {net} {
  set name [$net getName]
  if {![dict exists $::lengths $name]} { dict set ::lengths $name [analysis_wire_um $net] }
  return [dict get $::lengths $name]
}

# Clock arrival midway between early and late at a pin (ps), as checks/clock_tree.tcl takes it
set arrivals {}
proc arrival {pin_name} {
  if {![dict exists $::arrivals $pin_name]} { dict set ::arrivals $pin_name [arrival_at $pin_name] }
  return [dict get $::arrivals $pin_name]
}
proc arrival_at {pin_name} {
  set pin [sta::find_pin $pin_name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  foreach {clock corners} $found {
    return [format %.1f [expr {[lindex [dict values $corners] 0] * 1e12}]]
  }
  return -
}

# The cells of the tree above a clock pin, leaf first: buffers, inverters and clock gates up to the port
proc tree_path {iterm} {
  set cells {}
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend cells $inst
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      break
    }
  }
  return $cells
}

proc leaf_kind {inst} {
  set name [$inst getName]
  if {[string match leaf_clkbuf_* $name]} { return sibling }
  if {[string match memory_clkbuf_* $name]} { return memory }
  if {[string match ICG* [[$inst getMaster] getName]]} { return gate }
  return leaf
}

set latencies [::clock_arrival::latencies]
set sinks [open [file join $out_dir clock_sinks_${analysis_mode}_$analysis_corner.tsv] w]
puts $sinks [join {clock pin kind x_um y_um latency_ps leaf leaf_kind depth gates leaf_fanout leaf_to_pin_um
  leaf_net_um leaf_in_ps leaf_out_ps parent path} \t]
set leaves {}
set tree_cells {}
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set kind [expr {[[$inst getMaster] isBlock] ? "memory" : "flop"}]
    set latency [format %.1f [expr {[lindex [dict values $corners] 0] * 1e12}]]
    lassign [centre [$iterm getBBox]] x y
    set cells [tree_path $iterm]
    set leaf [lindex $cells 0]
    set leaf_name [clean [$leaf getName]]
    set net [$iterm getNet]
    lassign [centre [$leaf getBBox]] leaf_x leaf_y
    set fanout [expr {[llength [$net getITerms]] - 1}]
    set gates [llength [lmap cell $cells { if {![string match ICG* [[$cell getMaster] getName]]} continue; set cell }]]
    set parent [expr {[llength $cells] > 1 ? [clean [[lindex $cells 1] getName]] : "-"}]
    set leaf_in [arrival $leaf_name/[expr {[leaf_kind $leaf] eq "gate" ? "CLK" : "A"}]]
    set leaf_out [arrival $leaf_name/[expr {[leaf_kind $leaf] eq "gate" ? "GCLK" : "Y"}]]
    puts $sinks [join [list $clock $name $kind [um $x] [um $y] $latency $leaf_name [leaf_kind $leaf] [llength $cells] \
      $gates $fanout [um [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]] [routed_length $net] $leaf_in $leaf_out \
      $parent [join [lreverse [lmap cell $cells { clean [$cell getName] }]] >]] \t]
    dict incr leaves $leaf_name
    set level 0
    foreach cell [lreverse $cells] {
      incr level
      dict set tree_cells [clean [$cell getName]] [list $cell $level]
    }
  }
}
close $sinks
# Every cell of the tree: level from the port, arrivals, input slew, and its output net
proc slew {pin_name} { format %.1f [get_property [sta::find_pin $pin_name] slew_max] }
set file [open [file join $out_dir clock_cells_${analysis_mode}_$analysis_corner.tsv] w]
puts $file [join {cell kind master level x_um y_um in_ps out_ps in_slew_ps out_slew_ps fanout sinks net_um input_net
  input_net_um siblings_on_input} \t]
dict for {name entry} $tree_cells {
  lassign $entry cell level
  set gate [string match ICG* [[$cell getMaster] getName]]
  set in_pin $name/[expr {$gate ? "CLK" : "A"}]
  set out_pin $name/[expr {$gate ? "GCLK" : "Y"}]
  set out_net [[$cell findITerm [expr {$gate ? "GCLK" : "Y"}]] getNet]
  set in_net [[$cell findITerm [expr {$gate ? "CLK" : "A"}]] getNet]
  # Siblings made after the tree (memory_clkbuf_*, leaf_clkbuf_*) on the same input net
  set siblings {}
  foreach iterm [$in_net getITerms] {
    set other [clean [[$iterm getInst] getName]]
    if {$other ne $name && [regexp {^(memory|leaf)_clkbuf_} $other]} { lappend siblings $other }
  }
  lassign [centre [$cell getBBox]] x y
  puts $file [join [list $name [leaf_kind $cell] [[$cell getMaster] getName] $level [um $x] [um $y] [arrival $in_pin] \
    [arrival $out_pin] [slew $in_pin] [slew $out_pin] [expr {[llength [$out_net getITerms]] - 1}] \
    [expr {[dict exists $leaves $name] ? [dict get $leaves $name] : 0}] [routed_length $out_net] [clean [$in_net getName]] \
    [routed_length $in_net] [expr {[llength $siblings] ? [join $siblings ,] : "-"}]] \t]
}
close $file
puts "clock_spread: [dict size $leaves] leaves; $analysis_mode $analysis_corner done"
