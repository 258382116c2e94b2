# Scan chains reordered by leaf clock buffer after the tree, before timing repair
# Everything lives in a namespace of its own, because post_cts.tcl, which sources this file, has
# procs and variables of the same names.
namespace eval scan_reorder {

variable block [ord::get_db_block]
variable dbu [[ord::get_db_tech] getDbUnitsPerMicron]
variable chains 16

proc fail {message} {
  error "scan_reorder: $message"
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Input pins and output ports on a net
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

# SI pins and output ports below a net, through buffers
proc scan_loads {net} {
  set pins {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend pins $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
  }
  return [list $pins $ports]
}

# Leaf clock buffer (the driver of the clock pin's net), clock port and branch of a flop. The
# branch is the first clock gate above the leaf, or "ungated".
proc clocking {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [driver $net] eq "NULL"} {
    fail "[$inst getName] has no driven clock"
  }
  set leaf [[[driver $net] getInst] getName]
  set branch ungated
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list $leaf [$bterm getName] $branch]
      }
    }
    set output [driver $net]
    if {$output eq "NULL"} {
      fail "the clock of [$inst getName] does not trace to a port"
    }
    set cell [$output getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      if {$branch eq "ungated"} {
        set branch [$cell getName]
      }
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKBUF)} [[$cell getMaster] getName]]} {
      set net [[$cell findITerm A] getNet]
    } else {
      fail "the clock of [$inst getName] passes [$cell getName], which is no buffer or clock gate"
    }
    if {$net eq "NULL"} {
      fail "the clock of [$inst getName] stops at [$cell getName]"
    }
  }
}

# A chain as the netlist holds it: from scan_in through buffers to one SI, from each QN to the
# next SI, and from the last QN to scan_out
proc trace {chain} {
  variable block
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
  }
  set net [$port getNet]
  set flops {}
  set seen [dict create]
  while {1} {
    lassign [scan_loads $net] pins ports
    if {[llength $ports]} {
      if {$ports ne [list "scan_out\[$chain\]"] || [llength $pins]} {
        fail "chain $chain reaches [concat $ports [llength $pins] SI] after [llength $flops] flops"
      }
      break
    }
    if {[llength $pins] != 1} {
      fail "chain $chain breaks after [llength $flops] flops ([llength $pins] SI loads)"
    }
    set inst [[lindex $pins 0] getInst]
    if {[dict exists $seen [$inst getName]]} {
      fail "chain $chain meets [$inst getName] a second time"
    }
    dict set seen [$inst getName] 1
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain ends at the open QN of [$inst getName]"
    }
  }
  if {![llength $flops]} {
    fail "chain $chain holds no flop"
  }
  return $flops
}

# The pin or port that takes the last QN towards scan_out: the port, or the input of the first
# buffer of a path that carries nothing else. Where repair has put the port on a buffered net with
# functional loads, the port moves alone.
proc output_end {chain last} {
  variable block
  set element [$block findBTerm "scan_out\[$chain\]"]
  set net [$element getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    set source [driver $net]
    if {$source eq "NULL"} {
      fail "the net [$net getName] towards scan_out\[$chain\] has no driver"
    }
    if {[$source getInst] eq $last && [[$source getMTerm] getName] eq "QN"} {
      return $element
    }
    if {[llength [sinks $net]] != 1} {
      return $element
    }
    if {![is_buffer [$source getInst]]} {
      fail "scan_out\[$chain\] is driven through [[$source getInst] getName], which is no buffer"
    }
    set element [[$source getInst] findITerm A]
    set net [$element getNet]
  }
  fail "scan_out\[$chain\] is more than 100 buffers from its last flop"
}

# Open path through points (lists of x y) from a start to an end point, or to any end when the
# end is empty: nearest neighbour first, then 2-opt moves while one shortens it. Points are
# returned as indices.
proc tour {points start end} {
  set count [llength $points]
  if {$count == 0} {
    return {}
  } elseif {$count == 1} {
    return {0}
  }
  set left [lsearch -all [lrepeat $count x] x]
  set order {}
  set here $start
  while {[llength $left]} {
    set best [lindex $left 0]
    set best_distance [distance $here [lindex $points $best]]
    foreach index [lrange $left 1 end] {
      set step [distance $here [lindex $points $index]]
      if {$step < $best_distance} {
        set best $index
        set best_distance $step
      }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
    set here [lindex $points $best]
  }

  for {set pass 0} {$pass < 100} {incr pass} {
    set improved 0
    for {set first 0} {$first < $count - 1} {incr first} {
      set before [expr {$first ? [lindex $points [lindex $order $first-1]] : $start}]
      set head [lindex $points [lindex $order $first]]
      for {set last [expr {$first + 1}]} {$last < $count} {incr last} {
        set tail [lindex $points [lindex $order $last]]
        set change [expr {[distance $before $tail] - [distance $before $head]}]
        if {$last < $count - 1} {
          set after [lindex $points [lindex $order $last+1]]
          incr change [expr {[distance $head $after] - [distance $tail $after]}]
        } elseif {[llength $end]} {
          incr change [expr {[distance $head $end] - [distance $tail $end]}]
        }
        if {$change < 0} {
          set order [lreplace $order $first $last {*}[lreverse [lrange $order $first $last]]]
          set head [lindex $points [lindex $order $first]]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return $order
}

# One branch segment in a new order: its leaf groups along a tour of their centres, and the flops
# of each group along a tour from the flop before to the next group. Names are sorted first, so
# that the order depends on the segment's flops and not on the order they came in.
proc reorder {flops start end} {
  variable where
  variable leaf_of
  set named [lsort -index 0 [lmap inst $flops {list [$inst getName] $inst}]]
  set groups [dict create]
  foreach entry $named {
    set inst [lindex $entry 1]
    dict lappend groups [dict get $leaf_of $inst] $inst
  }
  set leaves [lsort [dict keys $groups]]
  set centres {}
  foreach leaf $leaves {
    set sum_x 0
    set sum_y 0
    set members [dict get $groups $leaf]
    foreach inst $members {
      incr sum_x [lindex [dict get $where $inst] 0]
      incr sum_y [lindex [dict get $where $inst] 1]
    }
    lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set group_order [tour $centres $start $end]

  set order {}
  set here $start
  foreach group $group_order next [lrange $group_order 1 end] {
    set members [dict get $groups [lindex $leaves $group]]
    set target [expr {$next ne "" ? [lindex $centres $next] : $end}]
    set points [lmap inst $members {dict get $where $inst}]
    foreach index [tour $points $here $target] {
      lappend order [lindex $members $index]
    }
    set here [dict get $where [lindex $order end]]
  }
  return $order
}

# Hops by kind and scan wire (flop to flop, in database units)
proc hop_kind {from to} {
  variable leaf_of
  variable branch_of
  set from_branch [dict get $branch_of $from]
  set to_branch [dict get $branch_of $to]
  if {[dict get $leaf_of $from] eq [dict get $leaf_of $to]} {
    return "same leaf"
  } elseif {$from_branch eq $to_branch} {
    return "same branch, other leaf"
  } elseif {$to_branch eq "ungated"} {
    return "gated to ungated"
  } elseif {$from_branch eq "ungated"} {
    return "ungated to gated"
  }
  return "between two gated"
}

proc tally {flops counts_name length_name} {
  upvar $counts_name counts $length_name length
  variable where
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    dict incr counts [hop_kind $from $to]
    incr length [distance [dict get $where $from] [dict get $where $to]]
  }
}

# Buffers above a pin's net, up to the first cell that is no buffer
proc buffers_above {pin} {
  set found {}
  set net [$pin getNet]
  while {$net ne "NULL" && [driver $net] ne "NULL" && [is_buffer [[driver $net] getInst]]} {
    set inst [[driver $net] getInst]
    lappend found [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
  return $found
}

proc count_scan_flops {} {
  variable block
  set count 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc run {} {
  variable block
  variable dbu
  variable chains
  variable where [dict create]
  variable leaf_of [dict create]
  variable branch_of [dict create]

  # Chains as they are
  set old_chains {}
  set chain_of [dict create]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [trace $chain]
    foreach inst $flops {
      if {[dict exists $chain_of [$inst getName]]} {
        fail "[$inst getName] is on chains [dict get $chain_of [$inst getName]] and $chain"
      }
      dict set chain_of [$inst getName] $chain
    }
    lappend old_chains $flops
  }
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chain_of [$inst getName]]} {
      fail "[$inst getName] is on no chain"
    }
  }
  set scan_flops [count_scan_flops]

  # Leaf, branch and place of each flop, and the branch segments of each chain in their order
  set clocks {}
  set segments {}
  foreach flops $old_chains {
    set clock ""
    set runs {}
    set run {}
    set run_branch ""
    foreach inst $flops {
      lassign [clocking $inst] leaf port branch
      if {$clock eq ""} {
        set clock $port
      } elseif {$port ne $clock} {
        fail "chain [llength $clocks] holds flops of $clock and $port"
      }
      dict set leaf_of $inst $leaf
      dict set branch_of $inst $branch
      dict set where $inst [centre [$inst getBBox]]
      if {$branch ne $run_branch && [llength $run]} {
        lappend runs $run
        set run {}
      }
      lappend run $inst
      set run_branch $branch
    }
    lappend runs $run
    lappend clocks $clock
    lappend segments $runs
  }

  # New order, segment by segment from the scan_in pin. Only the last segment has an end point,
  # the scan_out pin; each other one ends where its tour ends, and the next starts from there.
  set new_chains {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set here [centre [[$block findBTerm "scan_in\[$chain\]"] getBBox]]
    set finish [centre [[$block findBTerm "scan_out\[$chain\]"] getBBox]]
    set runs [lindex $segments $chain]
    set order {}
    for {set index 0} {$index < [llength $runs]} {incr index} {
      set end [expr {$index == [llength $runs] - 1 ? $finish : {}}]
      lappend order {*}[reorder [lindex $runs $index] $here $end]
      set here [dict get $where [lindex $order end]]
    }
    set old [lindex $old_chains $chain]
    if {[lsort [lmap inst $order {$inst getName}]] ne [lsort [lmap inst $old {$inst getName}]]} {
      fail "chain $chain changed its flops in the new order"
    }
    lappend new_chains $order
  }

  # Restitch: the first SI goes to the net that the old first SI was on, each other SI to the QN
  # net of the flop before, and the pin or port on the old last QN's way to scan_out to the new
  # last QN. The QN nets keep their other loads.
  set moved 0
  set candidates {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set old [lindex $old_chains $chain]
    set entry [[[lindex $old 0] findITerm SI] getNet]
    set exit [output_end $chain [lindex $old end]]
    set previous $entry
    foreach inst [lindex $new_chains $chain] {
      set pin [$inst findITerm SI]
      if {[$pin getNet] ne $previous} {
        lappend candidates {*}[buffers_above $pin]
        $pin disconnect
        $pin connect $previous
        incr moved
      }
      set previous [[$inst findITerm QN] getNet]
    }
    if {[$exit getNet] ne $previous} {
      set left [$exit getNet]
      $exit disconnect
      $exit connect $previous

      # A net that keeps the port's name after the port has left it is written into the netlist
      # as the port bit itself, as a second driver, so it is renamed.
      if {[$left getName] eq "scan_out\[$chain\]" && ![llength [$left getBTerms]]} {
        set name "scan_out_${chain}_loads"
        if {[$block findNet $name] ne "NULL" || ![$left rename $name]} {
          fail "cannot rename the net [$left getName] that scan_out\[$chain\] has left"
        }
      }
    }
  }

  # Buffers of the old scan paths that now drive nothing
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach name [lsort -unique $candidates] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [sinks $output]]} continue
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
  }

  # The new chains as the netlist holds them
  for {set chain 0} {$chain < $chains} {incr chain} {
    set traced [lmap inst [trace $chain] {$inst getName}]
    if {$traced ne [lmap inst [lindex $new_chains $chain] {$inst getName}]} {
      fail "chain $chain does not trace in its new order after the restitch"
    }
  }
  if {[count_scan_flops] != $scan_flops} {
    fail "$scan_flops scan flops before the restitch and [count_scan_flops] after"
  }

  # Hops by kind and scan wire, before and after
  set kinds {"same leaf" "same branch, other leaf" "gated to ungated" "ungated to gated" "between two gated"}
  set before [dict create]
  set after [dict create]
  foreach kind $kinds {
    dict set before $kind 0
    dict set after $kind 0
  }
  set length_before 0
  set length_after 0
  set lines {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set old [lindex $old_chains $chain]
    set new [lindex $new_chains $chain]
    set chain_before [dict create "same leaf" 0]
    set chain_after [dict create "same leaf" 0]
    set chain_length_before 0
    set chain_length_after 0
    tally $old chain_before chain_length_before
    tally $new chain_after chain_length_after
    dict for {kind count} $chain_before {
      dict incr before $kind $count
    }
    dict for {kind count} $chain_after {
      dict incr after $kind $count
    }
    incr length_before $chain_length_before
    incr length_after $chain_length_after
    lappend lines [format "chain %2d  %-8s %4d flops  %d segments  same leaf %4d -> %4d  %7.1f -> %7.1f um  first %s  last %s" \
      $chain [lindex $clocks $chain] [llength $new] [llength [lindex $segments $chain]] \
      [dict get $chain_before "same leaf"] [dict get $chain_after "same leaf"] \
      [expr {double($chain_length_before) / $dbu}] [expr {double($chain_length_after) / $dbu}] \
      [[lindex $new 0] getName] [[lindex $new end] getName]]
  }
  lappend lines "" [format "%-24s %7s %7s" hop before after]
  foreach kind $kinds {
    lappend lines [format "%-24s %7d %7d" $kind [dict get $before $kind] [dict get $after $kind]]
  }
  lappend lines [format "%-24s %7d %7d" all [tcl::mathop::+ {*}[dict values $before]] \
    [tcl::mathop::+ {*}[dict values $after]]]
  lappend lines [format "%-24s %7.1f %7.1f" "scan wire (um)" [expr {double($length_before) / $dbu}] \
    [expr {double($length_after) / $dbu}]]
  lappend lines "" "$scan_flops flops, $moved SI pins moved, $removed buffers of the old scan paths removed"

  set report [open $::env(REPORTS_DIR)/scan_reorder.txt w]
  puts $report [join $lines \n]
  close $report
  set order [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set new [lindex $new_chains $chain]
    puts $order "chain $chain [lindex $clocks $chain] [llength $new]"
    foreach inst $new {
      puts $order "  [$inst getName]"
    }
  }
  close $order
  foreach line $lines {
    puts "scan_reorder: $line"
  }
}
}

scan_reorder::run
