# Pin access of the abstract (PIN_ACCESS_LEF) as a chip router sees it, one dbf in a small top
set start [clock milliseconds]
foreach name {PIN_ACCESS_TECH_LEF PIN_ACCESS_TRACKS PIN_ACCESS_LEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "views_pin_access: FAIL $name is not set or not readable"
    exit 1
  }
}
read_lef $::env(PIN_ACCESS_TECH_LEF)
read_lef $::env(PIN_ACCESS_LEF)
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster dbf]
if {$master eq "NULL"} {
  puts "views_pin_access: FAIL $::env(PIN_ACCESS_LEF) has no macro dbf"
  exit 1
}

# Top of 400 x 300 um
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip top]
$block setDieArea [odb::new_Rect 0 0 [expr {400 * $dbu}] [expr {300 * $dbu}]]

# The block goes at (50, 50) um, which puts its M4 and M5 pins 0.016 um off the top's tracks.
# On the track grid DRT reaches every pin by a planar wire along its track and accepts that even
# through a whole-die obstruction, so only an off-grid origin tests the via access to the layer
# above, which the openings must leave room for.
set inst [odb::dbInst_create $block $master u_dbf]
$inst setLocation [expr {50 * $dbu}] [expr {50 * $dbu}]
$inst setPlacementStatus FIRM

# A top-level net on every signal pin
set signals 0
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  $iterm connect [odb::dbNet_create $block "net_[$mterm getName]"]
  incr signals
}
set pins [llength [$master getMTerms]]
if {$signals == 0} {
  puts "views_pin_access: FAIL dbf has no signal pins"
  exit 1
}
puts "views_pin_access: $::env(PIN_ACCESS_LEF), $pins pins, $signals signal pins with a net"

source $::env(PIN_ACCESS_TRACKS)

# DRT stops with an error on the first pin without an access point.
utl::teeStringBegin
set failed [catch {pin_access} message]
set log [utl::teeStringEnd]
set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
if {$failed} {
  puts "views_pin_access: FAIL pin_access stopped after $seconds s: [string trim $message]"
  if {[regexp {\[ERROR DRT-\d+\][^\n]*} $log line]} {
    puts "views_pin_access: FAIL $line"
  }
  exit 1
}

# The router's own count of analysed pins and of pins left without access
set analysed [regexp -all -inline {Complete (\d+) pins\.} $log]
set no_access [regexp -all -inline -line {^#macroNoAp\s*=\s*(\d+)\s*$} $log]
if {$analysed eq "" || $no_access eq ""} {
  puts "views_pin_access: FAIL the pin_access report has no pin count or no #macroNoAp line"
  exit 1
}
set analysed [lindex $analysed end]
set no_access [lindex $no_access end]
set valid 0
foreach kind {macroValidPlanarAp macroValidViaAp} {
  if {![regexp -line "^#$kind\\s*=\\s*(\\d+)\\s*$" $log -> count]} {
    puts "views_pin_access: FAIL the pin_access report has no #$kind line"
    exit 1
  }
  set valid [expr {$valid + $count}]
}
if {$analysed != $pins || $no_access != 0 || $valid == 0} {
  puts "views_pin_access: FAIL $analysed of $pins pins analysed, $no_access without access,\
    $valid valid access points"
  exit 1
}
puts "views_pin_access: PASS $signals signal pins of $pins pins accessed, $valid access points, in $seconds s"
