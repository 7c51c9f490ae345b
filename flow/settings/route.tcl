# Routing settings

# layers
set min_clock_layer M4

# global routing
# Lower layers keep more room for pin access, to ease detailed routing.
set layer_adjustments {M2 0.5 M3 0.35 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set congestion_iterations 50

# detailed routing
# A run that still has violations after this many iterations does not converge.
set droute_end_iter 30

# repair on routed wires
# Setup is repaired on the worst fifth of the failing endpoints. On the wires
# of 69caab3 that took the worst slack from -40 to -30 ps and the failing
# endpoints from 650 to 260, in about 15 minutes.
set slew_margin 10
set cap_margin 10
set route_repair_setup 1
set route_setup_iterations 300
