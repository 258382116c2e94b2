# Threshold voltages, utilization and scan chains of one database (FIGURES_DB). The last line is
# "layout_figures: PASS" only when every check ran and passed.
set failures {}
proc fail {message} {
  lappend ::failures $message
  if {[llength $::failures] <= 30} {
    puts "layout_figures: FAIL $message"
  }
}

read_db $::env(FIGURES_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
proc area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Scan inputs and scan_out ports fed by a net, through buffers and inverters
proc scan_loads {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
  }
  return [list $flops $ports]
}

# The flops of chain N in order, and what broke it (empty for a chain that reaches scan_out[N])
proc trace_chain {index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list {} "scan_in\[$index\] is missing or unconnected"]
  }
  set net [$bterm getNet]
  set flops {}
  set seen [dict create]
  while {1} {
    lassign [scan_loads $net] next ports
    if {![llength $next] && $ports eq [list "scan_out\[$index\]"]} {
      return [list $flops ""]
    }
    if {![llength $next] && ![llength $ports]} {
      return [list $flops "it ends after [llength $flops] flops, at no SI pin or scan_out port"]
    }
    if {[llength $next] != 1 || [llength $ports]} {
      return [list $flops "after [llength $flops] flops it forks to [llength $next] SI pins and {$ports}"]
    }
    set flop [lindex $next 0]
    if {[dict exists $seen $flop]} {
      return [list $flops "it meets [$flop getName] a second time"]
    }
    dict set seen $flop 1
    lappend flops $flop
    set output [$flop findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      set output [$flop findITerm Q]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      return [list $flops "[$flop getName] drives no net"]
    }
    set net [$output getNet]
  }
}

# Clock port behind a clock pin's net, through buffers, inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    } elseif {[is_buffer $inst]} {
      set input [$inst findITerm A]
    } else {
      return ""
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Self-test copy (FIGURES_BREAK_DB): the tenth flop of chain 3 loses its scan input.
if {[info exists ::env(FIGURES_BREAK_DB)]} {
  lassign [trace_chain 3] flops broken
  set flop [lindex $flops 9]
  [$flop findITerm SI] disconnect
  write_db $::env(FIGURES_BREAK_DB)
  puts "layout_figures: wrote [file tail $::env(FIGURES_BREAK_DB)] with the SI pin of [$flop getName] unconnected"
  exit 0
}

# Cells by kind. Taps, fill and decap are physical only.
foreach kind {cells slvt macros taps fill} {
  set count($kind) 0
  set area($kind) 0.0
}
foreach vt {L R SL} {
  set flavour($vt) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macros
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set kind taps
  } elseif {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
    set kind fill
  } else {
    set kind cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
      incr flavour($vt)
    }
    if {[string match *_ASAP7_75t_SL $name]} {
      incr count(slvt)
      set area(slvt) [expr {$area(slvt) + [area $master]}]
    }
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [area $master]}]
}
puts "layout_figures: [file tail $::env(FIGURES_DB)]"
puts [format "layout_figures: %-14s %8s %10s" kind count area_um2]
foreach kind {cells slvt macros taps fill} label {"standard cells" "  of them SLVT" macros taps "fill and decap"} {
  puts [format "layout_figures: %-14s %8d %10.1f" $label $count($kind) $area($kind)]
}

# Threshold voltages
if {!$count(cells)} {
  fail "no standard cells"
} else {
  set share [expr {100.0 * $count(slvt) / $count(cells)}]
  puts [format "layout_figures: Vt of %d cells: LVT %d, RVT %d, SLVT %d, others %d" $count(cells) $flavour(L) \
    $flavour(R) $flavour(SL) [expr {$count(cells) - $flavour(L) - $flavour(R) - $flavour(SL)}]]
  puts [format "layout_figures: SLVT %.2f%% of cells, %.2f%% of cell area, limit 32%% of cells" $share \
    [expr {100.0 * $area(slvt) / $area(cells)}]]
  if {$share > 32.0} {
    fail [format "SLVT is %.2f%% of cells" $share]
  }
}

# Utilization over the core
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($area(cells) + $area(macros)) / $core_area}]
puts [format "layout_figures: core %.2f x %.2f um, %.1f um2" [expr {double([$core dx]) / $dbu}] \
  [expr {double([$core dy]) / $dbu}] $core_area]
puts [format "layout_figures: utilization %.2f%% cells and macros (48%% at floorplan), %.2f%% with taps" $utilization \
  [expr {100.0 * ($area(cells) + $area(macros) + $area(taps)) / $core_area}]]
puts [format "layout_figures: utilization %.2f%% with taps, fill and decap" \
  [expr {100.0 * ($area(cells) + $area(macros) + $area(taps) + $area(fill)) / $core_area}]]

# Scan chains
set chains 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    incr chains
  }
}
set outputs [llength [lmap bterm [$block getBTerms] {
  if {[string match {scan_out\[*} [$bterm getName]]} {set bterm} else continue
}]]
if {$chains != 16 || $outputs != 16} {
  fail "$chains scan_in and $outputs scan_out ports, expected 16 chains"
}
set on_chain [dict create]
set lengths {}
for {set index 0} {$index < $chains} {incr index} {
  lassign [trace_chain $index] flops broken
  if {$broken ne ""} {
    fail "chain $index breaks: $broken"
  }
  set clocks [dict create]
  foreach flop $flops {
    dict set on_chain $flop $index
    dict incr clocks [clock_source [[$flop findITerm CLK] getNet]]
  }
  set names [lmap clock [dict keys $clocks] {expr {$clock eq "" ? "unknown" : $clock}}]
  if {[dict size $clocks] > 1} {
    fail "chain $index mixes clocks: $clocks"
  } elseif {[dict exists $clocks ""]} {
    fail "chain $index has flops whose clock leads to no port"
  }
  if {[llength $flops] > 1000} {
    fail "chain $index has [llength $flops] flops, limit 1000"
  }
  lappend lengths [llength $flops]
  puts [format "layout_figures: chain %2d %4d flops on %s" $index [llength $flops] [join $names {, }]]
}
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain $inst]} {
    incr loose
    if {$loose <= 5} {
      fail "[$inst getName] is on no chain"
    }
  }
}
if {$loose} {
  fail "$loose scan flops are on no chain"
}
set stitched [dict size $on_chain]
puts "layout_figures: $stitched scan flops on $chains chains, $loose on none"

if {[llength $failures]} {
  puts "layout_figures: FAIL [llength $failures] failures"
  exit 1
}
puts [format "layout_figures: PASS (SLVT %.2f%% of %d cells, utilization %.2f%%, %d chains of %d to %d flops)" \
  $share $count(cells) $utilization $chains [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
