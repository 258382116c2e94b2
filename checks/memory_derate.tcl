# Setup and hold checks of the memories with the project's derates, at one corner
# (MEMORY_DERATE_CORNER, SS or FF; MEMORY_DERATE_SDC, default constraints/boundary.sdc)
set sdc constraints/boundary.sdc
if {[info exists ::env(MEMORY_DERATE_SDC)]} {
  set sdc $::env(MEMORY_DERATE_SDC)
}
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set work $::env(MEMORY_DERATE_WORK)
file mkdir $work

# One flop into each memory's chip enable
set netlist $work/memories.v
set file [open $netlist w]
puts $file {module memories(input clk, input d);
  wire q;
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(q));
  fakeram_256x128 wide (.clk(clk), .ce_in(q));
  fakeram7_128x64 narrow (.clk(clk), .ce_in(q));
endmodule}
close $file

# The memories' views are typical only, so each corner reads the same file.
set failed 0
set compared 0
foreach corner $::env(MEMORY_DERATE_CORNER) {
  read_liberty $libs/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  read_liberty $libs/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz
  read_liberty $libs/fakeram_256x128.lib
  read_liberty $libs/fakeram7_128x64.lib
  read_verilog $netlist
  link_design memories
  create_clock -name clk_core -period 1000 [get_ports clk]
  set_input_delay 0 -clock clk_core [get_ports d]
  source $sdc

  foreach memory {wide narrow} {
    foreach {side label} {max setup min hold} {
      sta::redirect_string_begin
      report_checks -to $memory/ce_in -path_delay $side
      set report [sta::redirect_string_end]
      if {![regexp "(-?\[0-9.\]+)\\s+\[-0-9.\]+\\s+library $label time" $report -> value]} {
        puts "memory_derate: FAIL no library $label time for $memory/ce_in at $corner"
        incr failed
        continue
      }
      set value [expr {abs($value)}]
      set master [get_property [get_cells $memory] ref_name]
      incr compared
      puts [format "memory_derate: %s %s/ce_in %s %.2f ps" $corner $master $label $value]
      if {abs($value - 55.0) > 0.01} {
        puts [format "memory_derate: FAIL %s %s/ce_in %s check %.2f ps, not 1.10 x 50 ps" \
          $corner $master $label $value]
        incr failed
      }
    }
  }
}
if {$failed || $compared != 4} {
  puts "memory_derate: FAIL $failed of $compared checks at $corner"
  exit 1
}
puts "memory_derate: PASS 4 memory checks at 55.00 ps (50 ps x 1.10) at $corner"
