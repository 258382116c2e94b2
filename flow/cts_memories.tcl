# Clock wire model and memory clock pins before the tree
set_wire_rc -clock -layers {M5 M6}

# The tree builder gives macros a tree of their own, which clocks them well ahead of the
# registers. Their clock pins are taken off here and hung on the register tree after it is built.
global memory_clocks
set memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  lappend memory_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "cts_memories: [llength $memory_clocks] memory clock pins taken off the tree"
foreach entry $memory_clocks {
  puts "  [lindex $entry 0] on [lindex $entry 1]"
}
