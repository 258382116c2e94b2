# Scan chain list of the hand-off (VIEWS_DB into VIEWS_OUT), traced in the database and held
# equal to the flow's own list (VIEWS_CHAINS)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set chains 16
set failures {}
proc fail {message} {
  lappend ::failures $message
  if {[llength $::failures] <= 30} {
    puts "views_chains: FAIL $message"
  }
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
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
        if {[[$inst findITerm Y] getNet] ne "NULL"} {
          lappend nets [[$inst findITerm Y] getNet]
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

# Clock port above a net, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set inst NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "NULL"} {
      return ""
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The flow's chain list
if {![file isfile $::env(VIEWS_CHAINS)]} {
  error "views_chains: no chain list $::env(VIEWS_CHAINS)"
}
set file [open $::env(VIEWS_CHAINS)]
set listed [dict create]
set names [dict create]
set number 0
set current ""
foreach line [split [read $file] \n] {
  incr number
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock length]} {
    if {[dict exists $listed $chain]} {
      error "views_chains: $::env(VIEWS_CHAINS):$number lists chain $chain twice"
    }
    dict set listed $chain [list $clock $length]
    dict set names $chain {}
    set current $chain
  } elseif {$current ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    dict lappend names $current $name
  } elseif {[string trim $line] ne ""} {
    error "views_chains: $::env(VIEWS_CHAINS):$number cannot be read: $line"
  }
}
close $file
set expected {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend expected $chain
}
if {[lsort -integer [dict keys $listed]] ne $expected} {
  error "views_chains: $::env(VIEWS_CHAINS) lists chains [lsort -integer [dict keys $listed]], expected 0 to [expr {$chains - 1}]"
}

# Each chain from scan_in through buffers and SI pins to scan_out
set on_chain [dict create]
set text {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set flops {}
  set clocks {}
  set ended 0
  while {1} {
    lassign [scan_loads $net] pins ports
    if {[llength $ports]} {
      if {$ports eq [list "scan_out\[$chain\]"] && ![llength $pins]} {
        set ended 1
      } else {
        fail "chain $chain reaches [join $ports {, }] and [llength $pins] SI pins after [llength $flops] flops"
      }
      break
    }
    if {[llength $pins] != 1} {
      fail "chain $chain breaks after [llength $flops] flops ([llength $pins] SI pins)"
      break
    }
    set inst [[lindex $pins 0] getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      fail "chain $chain passes [$inst getName], which is no SDFH flop"
      break
    }
    if {[dict exists $on_chain [$inst getName]]} {
      fail "[$inst getName] is on chains [dict get $on_chain [$inst getName]] and $chain"
      break
    }
    dict set on_chain [$inst getName] $chain
    lappend flops [$inst getName]
    lappend clocks [clock_port [[$inst findITerm CLK] getNet]]
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain ends at the open QN of [$inst getName]"
      break
    }
  }
  if {!$ended} continue

  set clock [lindex $clocks 0]
  if {[llength [lsort -unique $clocks]] != 1 || $clock eq ""} {
    fail "chain $chain has the clocks [lsort -unique $clocks]"
    continue
  }
  lassign [dict get $listed $chain] listed_clock listed_length
  set listed_flops [dict get $names $chain]
  if {$listed_clock ne $clock || $listed_length != [llength $flops] || [llength $listed_flops] != $listed_length} {
    fail "chain $chain is $clock with [llength $flops] flops, listed as $listed_clock with $listed_length\
      ([llength $listed_flops] names)"
    continue
  }
  set index 0
  foreach traced $flops wanted $listed_flops {
    if {$traced ne $wanted} {
      fail "chain $chain flop $index is $traced in the database and $wanted in the list"
      break
    }
    incr index
  }

  lappend text "chain $chain $clock [llength $flops] flops scan_in\[$chain\] -> scan_out\[$chain\]"
  foreach name $flops {
    lappend text "  $name"
  }
  lappend text "  polarity at scan_out\[$chain\]: [expr {[llength $flops] % 2 ? {inverted} : {as shifted in}}]"
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    fail "[$inst getName] is on no chain"
  }
}

if {[llength $failures]} {
  error "views_chains: [llength $failures] failures, $::env(VIEWS_OUT) not written"
}
set file [open $::env(VIEWS_OUT) w]
puts $file "# Scan chains of dbf, traced by flow/views_chains.tcl"
puts $file "# database $::env(VIEWS_DB), equal to the flow's list $::env(VIEWS_CHAINS)"
puts $file "# Flops in shift order, the first next to scan_in, named as in the database (brackets escaped)."
puts $file "# Each flop passes its inverted output on."
puts $file [join $text \n]
close $file
puts "views_chains: wrote $::env(VIEWS_OUT) with [dict size $on_chain] flops in $chains chains, equal to the list"
