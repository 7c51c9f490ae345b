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
# Setup repair here is off while the RTL misses the period. On the first
# routed run it worked 20 minutes on the worst fifth of the endpoints and the
# worst slack went from -121 to -126 ps.
set slew_margin 10
set cap_margin 10
set route_repair_setup 0
set route_setup_iterations 300
