# Liberty timing model of the functional mode at one corner (VIEWS_CORNER), alone in its session
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)
set spef $::env(VIEWS_SPEF)

foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)

# Sign-off's SPEF keeps its own hierarchy divider
set file [open $spef]
set header [read $file 4096]
close $file
set divider /
regexp -line {^\*DIVIDER\s+(\S)} $header -> divider
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# The timer would count a clock port's driving cell into every arc of the model, so the
# functional constraints are read with set_driving_cell left out.
proc ::set_driving_cell {args} {}
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc constraints/dbf_func.sdc
set_propagated_clock [all_clocks]

# The model carries the tree's insertion delay; the source latency is the chip's.
set_clock_latency -source 0 [all_clocks]

set raw $out.raw
write_timing_model -library_name dbf_$corner -cell_name dbf $raw

# Header naming the generator and the estimate
set file [open $raw]
set body [read $file]
close $file
file delete $raw
set file [open $out w]
puts $file "/* dbf timing model, functional mode, corner $corner"
puts $file " * Written by write_timing_model (flow/views_lib.tcl, make views) from the routed database"
puts $file " * with sign-off's extracted parasitics and the functional constraints without drivers."
puts $file " * The arcs are nominal: write_timing_model leaves the constraints' derates out, so the"
puts $file " * chip applies its own. The memories have a typical timing view only, so every figure that"
puts $file " * involves them is an estimate. Generated file: rebuild it, do not edit it. */"
puts -nonewline $file $body
close $file
puts "views_lib: wrote $out"
