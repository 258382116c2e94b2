# Self-contained constraints of one mode (VIEWS_MODE), written by the timer from the project's
# constraints on the routed block, with the reason of each exception carried over as a comment
set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_OUT)
set spef $::env(VIEWS_SPEF)

foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)

# Sign-off's SPEF keeps its own hierarchy divider; the port budgets' reference register is
# chosen from the extracted tree, as at sign-off.
set file [open $spef]
set header [read $file 4096]
close $file
set divider /
regexp -line {^\*DIVIDER\s+(\S)} $header -> divider
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set sdc constraints/dbf_$mode.sdc
read_sdc $sdc
set raw $out.raw
write_sdc -no_timestamp $raw

# Reasons: the comment lines right above each exception in the mode's constraint files, keyed by
# the command and the name patterns that it gives
proc source_files {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set files [list $path]
  foreach {- nested} [regexp -all -inline -line {^\s*source\s+(constraints/\S+)} $text] {
    lappend files {*}[source_files $nested]
  }
  return $files
}

set exceptions {set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis set_disable_timing}
set reasons {}
foreach path [source_files $sdc] {
  set file [open $path]
  set comment {}
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {[string match "#*" $line]} {
      lappend comment $line
      continue
    }
    set command [lindex [split $line] 0]
    if {$command in $exceptions} {
      set patterns {}
      foreach {- pattern} [regexp -all -inline {get_(?:cells|ports|pins)\s+\{?([^\]\}]+)} $line] {
        lappend patterns {*}$pattern
      }
      if {![llength $comment]} {
        puts "views_sdc: FAIL $path: no reason above \"$line\""
        exit 1
      }
      lappend reasons [list $command $patterns $comment]
    }
    set comment {}
  }
}

# Written file, one command at a time
set file [open $raw]
set lines [split [read $file] \n]
close $file
file delete $raw

# A reason is written once above a run of lines that it covers, such as the case value of
# each scan flop's SE pin.
set written {}
set unmatched 0
set last_reason {}
set pending {}
foreach line $lines {
  lappend pending $line
  if {[string index $line end] eq "\\"} continue
  set joined [join [lmap part $pending {string trimright $part "\\"}] " "]
  set command [lindex [split [string trim $joined]] 0]
  if {$command in $exceptions} {
    set names [lmap {- name} [regexp -all -inline {get_(?:cells|ports|pins)\s+\{([^\}]+)\}} $joined] {set name}]
    set found {}
    foreach reason $reasons {
      lassign $reason reason_command patterns comment
      if {$reason_command ne $command} continue
      foreach name $names {
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            set found $comment
            break
          }
        }
        if {$found ne {}} break
      }
      if {$found ne {}} break
    }
    if {$found eq {}} {
      puts "views_sdc: FAIL no reason found for \"[string range $joined 0 160]\""
      incr unmatched
    } elseif {$found ne $last_reason} {
      lappend written {*}$found
    }
    set last_reason $found
  } else {
    set last_reason {}
  }
  lappend written {*}$pending
  set pending {}
}
if {$unmatched} {
  exit 1
}

set file [open $out w]
puts $file "# dbf constraints of the $mode mode (ps, fF), written by write_sdc (flow/views_sdc.tcl,"
puts $file "# make views) from the project's constraints on the routed block. Port budgets refer to the"
puts $file "# register nearest the mean clock arrival. Generated file: rebuild it, do not edit it."
puts -nonewline $file [join $written \n]
close $file
puts "views_sdc: wrote $out with [llength $reasons] reasons"
