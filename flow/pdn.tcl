# Power grid of M1/M2 rails, M5 north-south, M6 east-west and M7 north-south in the outer thirds

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap densities per rail are M5 23%, M6 25% and M7 25%. The drop budget gave 23%, 20% and 30%,
# and the drop analysis at placement moved 5% from M7 to M6, which carries the band's current
# sideways.
# Widths are the layers' allowed widths, and VSS sits half a pitch from VDD.
set m5_width 0.600
set m5_pitch 2.592
set m6_width 0.544
set m6_pitch 2.176
set m7_width 0.544
set m7_pitch 2.176

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
  -spacing [expr {$m5_pitch / 2 - $m5_width}] -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch \
  -spacing [expr {$m6_pitch / 2 - $m6_width}] -offset 1.0
# The M7 obstruction over the middle third keeps these straps to the outer thirds.
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [expr {$m7_pitch / 2 - $m7_width}] -offset 1.0 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
# The M2 to M5 stacks are two cuts wide. Full-width stacks left 0.56 um M3 bars across the rails
# under every M5 strap, and the router could not keep scan-enable vias on the track beside the VSS
# rail clear of them (70 spacing markers). Two cuts carry a stack's few microamperes.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays stand 34 nm apart, and the rules want 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Memories: their M4 supply pins meet the M5 straps.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_128x64} \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_connect -grid memories -layers {M4 M5}

