# Shift mode: scan_en is held high by the tester, so every scan flop takes SI and every clock gate
# is open.
source /opt/signoff/sdc.tcl

# The case value goes on the scan flops' SE pins and not on scan_en. The kit's ICG passes its clock
# only under (ENA) + (!ENA * SE), which OpenSTA does not resolve with ENA unknown, so SE held at 1
# on the gates would leave every register behind them unclocked.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]

# The clock gates' SE pins are then timed from scan_en, within the scan ports' budget
set core_edge [at_mean_arrival clk_core]
set scan_enable_budget [expr {0.4 * [get_property [get_clocks clk_core] period]}]
set_input_delay {*}$core_edge -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
