# Clock wire model for global routing
# The tree was built on a wire model of M5 and M6. Clock nets may use M4 to M7, the platform's
# range: kept to M5 and M6 they overflowed M6 at the foot of the macro row.
set_wire_rc -clock -layers {M5 M6}
