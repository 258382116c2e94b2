# One timing session: load.tcl at ANALYSIS_MODE and ANALYSIS_CORNER, then each script named in ANALYSIS_SCRIPTS.
set started [clock seconds]
source runs/analysis/load.tcl
puts "session: loaded in [expr {[clock seconds] - $started}] s"
foreach script $::env(ANALYSIS_SCRIPTS) {
  source runs/analysis/$script
}
puts "session: $analysis_mode $analysis_corner done in [expr {[clock seconds] - $started}] s"
