# ECO settings

# output, beside the flow's own
set eco_dir $out_dir/eco

# repair
# The router routes the whole block again after the ECO, so the changes need
# not stay few: every endpoint is repaired to a margin (ps) that leaves room
# for the new routes. With no margin on route-06 the estimate stopped at
# +0.005 ps.
# Margins that the routed result is to keep: 3 ps of setup at the slow corner
# and 3 ps of hold at the fast one. Two builds of one commit that differed in
# their placement ended 2 ps apart in setup and 3 ps in hold (route-08 against
# a rebuild of it), and the ECO's estimates moved by up to 4 ps of hold and
# 1.4 ps of setup once routed. The targets are those margins plus that move.
set eco_keep_setup 3
set eco_keep_hold 3
set eco_setup_margin 8
set eco_tns_percent 100
set eco_setup_iterations 300

# The flow repairs hold with 10 ps of margin. With 10 ps on the wires of
# route-03 the ECO added 337 hold buffers for one endpoint that missed, and
# 1,381 nets to route again; the router now routes every net again in any
# case. With 3 ps one endpoint behind a new clock buffer, which the ECO times
# without its wires, missed by 1.1 ps once routed.
set eco_hold_margin 9

# slew and capacitance, repaired with more room than at placement (percent)
# A net that the ECO splits is timed without wires until it is routed. With
# 10% on route-08 the worst routed slew came out at 0.297 ns of 0.32, and at
# 0.333 ns on a rebuild. The routed result is to keep 5% of each limit.
set eco_slew_margin 15
set eco_cap_margin 15

