# Scan chains by clock branch and placed location: chains 0 to 14 of clk_core flops, chain 15 of
# clk_reg flops
set block [ord::get_db_block]
set core_chains 15
set longest 1000

# Clock port and branch behind a net, through clock gates and buffers. The branch is the first
# clock gate met on the way up, or "ungated".
proc clock_port {net} {
  set branch ungated
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $branch]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {"" ""}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$branch eq "ungated"} {
        set branch [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {"" ""}
    }
  }
  return {"" ""}
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc wire_length {flops} {
  set length 0
  set last_xy {}
  foreach inst $flops {
    set xy [dict get $::where $inst]
    if {[llength $last_xy]} {
      incr length [expr {abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
    }
    set last_xy $xy
  }
  return $length
}

# Flops in columns by x, walked up and down from the west (or from the east), so that with an even
# number of columns the walk starts and ends near the south edge where the scan pins are
proc serpentine {flops columns eastward} {
  set placed {}
  foreach inst $flops {
    lappend placed [concat [list $inst] [dict get $::where $inst]]
  }
  set placed [lsort -integer -index 1 [expr {$eastward ? "-increasing" : "-decreasing"}] $placed]
  set size [expr {int(ceil(double([llength $placed]) / $columns))}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $placed [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]
    if {$column % 2} {
      set part [lsort -integer -decreasing -index 2 $part]
    } else {
      set part [lsort -integer -index 2 $part]
    }
    lappend order {*}[lmap entry $part {lindex $entry 0}]
  }
  return $order
}

# Few columns suit a thin branch and more a dense one, so each branch part takes the count of two
# to eight that gives it the shortest wire.
proc walk {flops eastward} {
  set best {}
  set best_length 0
  for {set columns 2} {$columns <= 8} {incr columns 2} {
    set order [serpentine $flops $columns $eastward]
    set length [wire_length $order]
    if {![llength $best] || $length < $best_length} {
      set best $order
      set best_length $length
    }
  }
  return $best
}

# Branch parts of a chain: the ungated one first, then the gated ones from the latest mean
# insertion delay to the earliest in the signed-off layout (run record "Hold buffers, clock spread
# and the worst setup path of the signed-off layout", section Siblings and tree levels), where each
# hop between parts would have gone from a later clock to an earlier one. The order decides at most
# four hops of a chain. A gate not in the list comes last, by name.
set ::branch_order {ungated u_classifier.* u_horizontal_filter.* u_vertical_filter.* u_reg_bank.*}
proc branch_rank {branch} {
  set rank 0
  foreach pattern $::branch_order {
    if {[string match $pattern $branch]} {
      return [format "%02d %s" $rank $branch]
    }
    incr rank
  }
  return [format "%02d %s" $rank $branch]
}

# One chain: its branch parts one after the other, each a serpentine of its own, walked from the
# west and from the east in turn so that each part starts where the one before ended.
proc chain_order {flops} {
  set parts [dict create]
  foreach inst $flops {
    dict lappend parts [dict get $::branch_of $inst] $inst
  }
  set ranked [lsort [lmap branch [dict keys $parts] {branch_rank $branch}]]
  set order {}
  set segments {}
  set eastward 1
  foreach entry $ranked {
    set branch [lindex $entry 1]
    set part [dict get $parts $branch]
    lappend order {*}[walk $part $eastward]
    lappend segments [list $branch [llength $part]]
    set eastward [expr {!$eastward}]
  }
  return [list $order $segments]
}

# Scan flops by clock and branch
# The flow sources this file from inside a proc, so the tables that the procs read are global.
set by_clock [dict create clk_core {} clk_reg {}]
set ::branch_of [dict create]
set ::where [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [clock_port [[$inst findITerm CLK] getNet]] clock branch
  if {![dict exists $by_clock $clock]} {
    error "scan_stitch: [$inst getName] is clocked from '$clock', which has no chain"
  }
  dict lappend by_clock $clock $inst
  dict set ::branch_of $inst $branch
  dict set ::where $inst [centre $inst]
}

# Chains 0 to 14 take equal shares of the clk_core flops from west to east.
set core_flops {}
foreach inst [dict get $by_clock clk_core] {
  lappend core_flops [list $inst [lindex [dict get $::where $inst] 0]]
}
set core_flops [lmap entry [lsort -integer -index 1 $core_flops] {lindex $entry 0}]
set share [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
set chains {}
set chain_segments {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lassign [chain_order [lrange $core_flops [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]] flops segments
  lappend chains $flops
  lappend chain_segments $segments
}
lassign [chain_order [dict get $by_clock clk_reg]] flops segments
lappend chains $flops
lappend chain_segments $segments

# Stitching runs scan_in to the first SI, each QN to the next SI and the last QN to scan_out. Each
# stage inverts, since SDFH has only QN.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set order [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
set total_length 0
set boundaries 0
foreach flops $chains segments $chain_segments {
  # A chain over the limit is still stitched, so that the flow goes on, and check_targets fails it.
  if {[llength $flops] == 0} {
    error "scan_stitch: chain $chain has no flops"
  }
  if {[llength $flops] > $longest} {
    puts "scan_stitch: WARNING chain $chain has [llength $flops] flops, more than $longest"
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName].scan_q"]
    }
    set previous [$output getNet]
  }

  # The scan output was tied low in the RTL. Move the port to the last QN and remove the
  # tie or port buffer that no longer drives anything.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port connect $previous
  set loads [llength [$old getBTerms]]
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$old getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old
  }

  set clock [expr {$chain < $core_chains ? "clk_core" : "clk_reg"}]
  set length [wire_length $flops]
  incr total_length $length
  incr boundaries [expr {[llength $segments] - 1}]
  puts $report [format "chain %2d  %-8s %4d flops  %7.1f um  %d segments  first %s  last %s" $chain $clock \
    [llength $flops] [expr {double($length) / $dbu}] [llength $segments] [[lindex $flops 0] getName] \
    [[lindex $flops end] getName]]
  puts $report "          [join [lmap segment $segments {join $segment { }}] {, }]"
  puts $order "chain $chain $clock [llength $flops]"
  foreach inst $flops {
    puts $order "  [$inst getName]"
  }
  incr chain
}
puts $report [format "all       %d flops  %.1f um  %d hops between branches" [dict size $::branch_of] \
  [expr {double($total_length) / $dbu}] $boundaries]
close $report
close $order

# No SI may be left open.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan_stitch: [$inst getName] has an open SI"
  }
}
# Buffers from timing-driven placement need their supply pins connected.
global_connect

puts "scan_stitch: [llength $chains] chains"
puts [exec cat $::env(REPORTS_DIR)/scan_chains.txt]
