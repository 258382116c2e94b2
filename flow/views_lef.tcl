# LEF abstract of the routed block (VIEWS_DB into VIEWS_OUT)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

set raw $::env(VIEWS_OUT).raw
write_abstract_lef -bloat_occupied_layers $raw
set file [open $raw]
set lines [split [read $file] \n]
close $file
file delete $raw

# The band over the middle third of the die, as flow/macros.tcl derives it
set band_x0 [expr {[$die xMin] + [$die dx] / 3}]
set band_x1 [expr {[$die xMin] + 2 * [$die dx] / 3}]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
set y0 [um [$die yMin]]
set y1 [um [$die yMax]]

# Obstructions: routing layers only. The bloated M7 rectangle is split into the two outer thirds,
# which hold the supply straps, and the band, which the block leaves empty for the chip's bus and
# which the hand-off asks to be written as a blockage.
set routing {M1 M2 M3 M4 M5 M6 M7}
set out {}
set in_obs 0
set layer ""
set seen {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
    lappend out $line
    continue
  }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    lappend out $line
    continue
  }
  if {!$in_obs} {
    lappend out $line
    continue
  }
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$layer in $routing} {
      lappend seen $layer
      lappend out $line
      if {$layer eq "M7"} {
        lappend out "     RECT  [um [$die xMin]] $y0 [um $band_x0] $y1 ;"
        lappend out "    # M7 band: no block shape, kept free for the chip's bus"
        lappend out "     RECT  [um $band_x0] $y0 [um $band_x1] $y1 ;"
        lappend out "     RECT  [um $band_x1] $y0 [um [$die xMax]] $y1 ;"
      }
    }
    continue
  }
  if {$layer in $routing && $layer ne "M7"} {
    lappend out $line
  }
}
foreach layer $routing {
  if {$layer ni $seen} {
    puts "views_lef: FAIL the abstract has no obstruction on $layer"
    exit 1
  }
}

set covered $::env(VIEWS_OUT).covered
set file [open $covered w]
puts $file "# dbf abstract, written by write_abstract_lef (flow/views_lef.tcl, make views) from the routed"
puts $file "# database, with openings at the signal pins cut by flow/views_lef_openings.py. Generated file:"
puts $file "# rebuild it, do not edit it."
puts $file [string trimright [join $out \n]]
close $file

# Openings at the signal pins on M1 to M6, by the step that the pin-access self-test also runs
set python [expr {[info exists ::env(VIEWS_PYTHON)] ? $::env(VIEWS_PYTHON) : "python3"}]
set openings [file join [file dirname [info script]] views_lef_openings.py]
if {[catch {exec $python $openings $covered $::env(VIEWS_OUT)} report]} {
  puts $report
  puts "views_lef: FAIL the openings could not be cut"
  file delete $::env(VIEWS_OUT)
  exit 1
}
puts $report
file delete $covered
puts "views_lef: wrote $::env(VIEWS_OUT), band x [um $band_x0] to [um $band_x1] um"
