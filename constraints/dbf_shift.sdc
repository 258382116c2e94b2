# Scan shift: both clocks at 100 MHz, scan_en high
source constraints/clocks_shift.sdc
source constraints/scan_on.sdc
source constraints/boundary.sdc
source constraints/streams.sdc
source constraints/register_port.sdc
source constraints/scan.sdc
