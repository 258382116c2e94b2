# Hold buffers in each stage's database, to tell which repair step inserted them. Needs no Liberty.
# Environment: ANALYSIS_OUT. Writes hold_stages.tsv (stage, database, hold buffers, new since the stage before) and
# hold_buffer_stages.tsv (each buffer with the stage that added it).
set results build/flow/results/asap7/dbf
set stages [list \
  tree "$results/base/4_cts.odb" \
  global_route "$results/base/5_1_grt.odb" \
  base_final "$results/base/6_final.odb" \
  eco1 "$results/eco/6_final.odb" \
  eco2 "$results/eco2/6_final.odb" \
  eco3 "$results/eco3/6_final.odb" \
  eco4 "$results/eco4/6_final.odb"]
set file [open [file join $::env(ANALYSIS_OUT) hold_stages.tsv] w]
puts $file [join {stage database hold_buffers added removed masters} \t]
set before {}
set first {}
foreach {stage path} $stages {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set names {}
  set masters {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if {[regexp {^(hold[0-9]+|eco_hold_[0-9]+)$} [$inst getName]]} {
      dict set names [$inst getName] 1
      dict incr masters [[$inst getMaster] getName]
    }
  }
  set added [llength [lmap name [dict keys $names] { if {[dict exists $before $name]} continue; set name }]]
  set removed [llength [lmap name [dict keys $before] { if {[dict exists $names $name]} continue; set name }]]
  puts $file [join [list $stage $path [dict size $names] $added $removed $masters] \t]
  puts "hold_stages: $stage [dict size $names] hold buffers, $added added, $removed removed ($masters)"
  foreach name [dict keys $names] { if {![dict exists $first $name]} { dict set first $name $stage } }
  set before $names
  odb::dbDatabase_destroy $db
}
close $file
set file [open [file join $::env(ANALYSIS_OUT) hold_buffer_stages.tsv] w]
puts $file "buffer\tstage"
dict for {name stage} $first { puts $file "$name\t$stage" }
close $file
