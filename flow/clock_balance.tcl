# Clock gate branches of clk_core balanced against its ungated tree, at the tree and at global route

# The latencies are measured as the port budgets measure them.
if {[info commands ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}

# Branch of a register clock pin: the clock gate it sits behind, or "ungated"
proc clock_branch {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ungated
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![string match BUF* $master]} {
      return ungated
    }
    set net [[$inst findITerm A] getNet]
  }
  return ungated
}

# Mean clk_core latency of each branch's registers in ps, {branch {corner ps}}; memories left out
proc branch_latencies {} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
    set branch [clock_branch [sta::sta_to_db_pin $pin]]
    dict for {corner time} $corners {
      dict lappend values "$branch $corner" [expr {$time * 1e12}]
    }
  }
  set means {}
  dict for {key times} $values {
    dict set means {*}$key [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# Delay buffers in front of a gate's clock pin, from the tree side
proc gate_chain {gate} {
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match gate_delay_* [[$driver getInst] getName]]} {
      break
    }
    set chain [linsert $chain 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

proc set_gate_chain {gate index stages master} {
  set block [ord::get_db_block]
  set clock_pin [$gate findITerm CLK]
  set existing [gate_chain $gate]
  if {[llength $existing]} {
    set source [[[lindex $existing 0] findITerm A] getNet]
    $clock_pin disconnect
    foreach buffer $existing {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    $clock_pin connect $source
  }

  set previous [$clock_pin getNet]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master gate_delay_${index}_$stage]
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block gate_delay_${index}_${stage}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    set previous $net
  }
  if {$stages > 0} {
    $clock_pin disconnect
    $clock_pin connect $previous
  }
}

# Two rounds: chains sized from an assumed stage delay, then trimmed against the delay measured.
# before_edit and after_edit are run around each round that changes a chain (routing, parasitics).
proc balance_gates {label before_edit after_edit} {
  set cell [expr {[info exists ::env(GATE_DELAY_CELL)] ? $::env(GATE_DELAY_CELL) : "BUFx4_ASAP7_75t_L"}]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "clock_balance: no master $cell"
  }
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  set stage_ps 15.0
  set before [branch_latencies]
  set start {}
  foreach gate $gates {
    dict set start [$gate getName] [llength [gate_chain $gate]]
  }
  foreach round {first trim} {
    set means [branch_latencies]
    set changes {}
    foreach gate $gates {
      set name [$gate getName]
      if {![dict exists $means $name]} continue
      set offset [expr {[dict get $means ungated slow] - [dict get $means $name slow]}]
      set stages [llength [gate_chain $gate]]
      set wanted [expr {max(0, $stages + int(round($offset / $stage_ps)))}]
      if {$wanted != $stages} {
        lappend changes $gate $wanted
      }
    }
    if {![llength $changes]} break
    uplevel #0 $before_edit
    foreach {gate wanted} $changes {
      set_gate_chain $gate [lsearch -exact $gates $gate] $wanted $master
    }
    uplevel #0 $after_edit

    if {$round eq "first"} {
      set moved 0.0
      set added 0
      set after [branch_latencies]
      foreach gate $gates {
        set name [$gate getName]
        set count [expr {[llength [gate_chain $gate]] - [dict get $start $name]}]
        if {$count == 0 || ![dict exists $after $name]} continue
        set moved [expr {$moved + ([dict get $after $name slow] - [dict get $after ungated slow]) \
          - ([dict get $before $name slow] - [dict get $before ungated slow])}]
        incr added $count
      }
      if {$added != 0 && $moved / $added > 1.0} {
        set stage_ps [expr {$moved / $added}]
      }
      puts [format "clock_balance: %s: %d stages changed, %.1f ps a stage at the slow corner (%s)" $label $added \
        $stage_ps $cell]
    }
  }

  set after [branch_latencies]
  dict for {branch corners} $after {
    set stages 0
    foreach gate $gates {
      if {[$gate getName] eq $branch} {
        set stages [llength [gate_chain $gate]]
      }
    }
    puts [format "clock_balance: %s: %-40s stages %2d  slow %6.1f -> %6.1f ps  fast %6.1f -> %6.1f ps" $label $branch \
      $stages [dict get $before $branch slow] [dict get $corners slow] [dict get $before $branch fast] \
      [dict get $corners fast]]
  }
}

# Hold endpoints below zero at the fast corner, for the record of each stage before repair
proc report_hold_endpoints {label} {
  set count 0
  foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 10000000 -endpoint_path_count 1 \
      -slack_max 0] {
    incr count
  }
  puts "clock_balance: $label: $count hold endpoints below 0 ps at the fast corner"
}

# Memory clock taps raised while a memory is clocked well after the registers' mean
# Each memory's clock comes from its own tap above the leaf level (post_cts.tcl), with the wire up
# the macro's channel on the tap's output. Where that wire makes the memory later than the
# registers' mean at the slow corner by more than 15 ps, the tap moves one tree level up, at most
# twice. A later memory clock costs hold buffers on the memory inputs.
proc memory_latencies {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [sta::find_pin [$inst getName]/clk]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $arrivals clk_core slow]} {
      dict set found [$inst getName] [expr {[dict get $arrivals clk_core slow] * 1e12}]
    }
  }
  return $found
}

proc register_mean {} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
    lappend times [expr {[dict get $corners slow] * 1e12}]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc memory_of_tap {tap} {
  foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![string match memory_clkbuf_* [$inst getName]]} continue
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        return [[$load getInst] getName]
      }
    }
  }
  return ""
}

proc raise_memory_taps {label before_edit after_edit} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match memory_tap_* [$inst getName]]} {
      lappend taps $inst
    }
  }
  set start [memory_latencies]
  set raised {}
  for {set round 0} {$round < 2} {incr round} {
    set mean [register_mean]
    set latencies [memory_latencies]
    set moves {}
    foreach tap $taps {
      set memory [memory_of_tap $tap]
      if {$memory eq "" || [dict get $latencies $memory] - $mean <= 15.0} continue
      set upper [[[$tap findITerm A] getNet] getFirstOutput]
      if {$upper eq "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} continue
      lappend moves $tap $memory $upper
    }
    if {![llength $moves]} break
    uplevel #0 $before_edit
    foreach {tap memory upper} $moves {
      set feed [[[$upper getInst] findITerm A] getNet]
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $feed
      $tap setLocation {*}[[$upper getInst] getLocation]
      dict incr raised $memory
    }
    uplevel #0 $after_edit
  }
  set mean [register_mean]
  dict for {memory latency} [memory_latencies] {
    set levels [expr {[dict exists $raised $memory] ? [dict get $raised $memory] : 0}]
    puts [format "clock_balance: %s: memory %-40s raised %d  slow %6.1f -> %6.1f ps (registers' mean %6.1f)" $label \
      $memory $levels [dict get $start $memory] $latency $mean]
  }
}
