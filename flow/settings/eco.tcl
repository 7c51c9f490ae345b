# ECO settings

# output, beside the flow's own
set eco_dir $out_dir/eco

# repair
# The router routes the whole block again after the ECO, so the changes need
# not stay few: every endpoint is repaired to a margin (ps) that leaves room
# for the new routes. With no margin on route-06 the estimate stopped at
# +0.005 ps.
set eco_setup_margin 5
set eco_tns_percent 100
set eco_setup_iterations 300

# The flow repairs hold with 10 ps of margin. The ECO mends only what is left
# below a small margin: with 10 ps on the wires of route-03 it added 337 hold
# buffers for one endpoint that missed, and 1,381 nets to route again. With
# 3 ps one endpoint behind a new clock buffer, which the ECO times without its
# wires, missed by 1.1 ps once routed.
set eco_hold_margin 6

