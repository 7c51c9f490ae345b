# Clock tree settings

# clock ports, core first
set clock_ports {core_clk fe_clk0 fe_clk1 fe_clk2 fe_clk3 cfg_clk}

# buffers
# SLVT buffers shorten the core tree at the slow corner. They are about 700
# cells, well inside the SLVT share.
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL}
set clock_wire_layer M5

# memory clock buffers, this far from the macro edge, outside its 2 um halo (um)
set memory_buffer_offset 2.5

# the branch of each lane's capture flip-flops, driven from the clock pin's net
set lane_capture_buffer BUFx12f_ASAP7_75t_SL

# leaf clusters
set cluster_size 24
set cluster_diameter 20

# repair after the tree
# Setup repair is bounded, because the RTL still misses the period and an
# open-ended repair ran for over 20 minutes without finishing.
set setup_margin 0
set hold_margin 10
# Hold repair may not take a path's setup slack below this margin (ps).
# Allowed to (-allow_setup_violations), it put its buffers at the first driver
# of a short path, ahead of the point where a setup-critical path parts from
# it: on route-08 hold12612 drove both the SI pin of a scan flip-flop and an
# input on a path with 10 ps of setup slack, and a rebuild of the same commit
# had two hold buffers (63.5 ps) between u_nco.loop_held[6] and the rest of
# the block's worst path. Kept to setup, the repair puts no buffer where it
# would take the loads' setup slack below the margin, and looks further along
# the path for# a driver where the setup slack allows it.
set hold_setup_margin 0
set repair_tns_percent 20
set setup_iterations 1500

# useful skew, after the tree's setup repair
# One SLVT buffer ahead of a capture flip-flop's clock pin, about 20 ps at the
# slow corner once routed, where the paths that the flip-flop launches have
# this much slack, so that they keep about 15 ps.
set skew_buffer_cell BUFx2_ASAP7_75t_SL
set skew_margin 35
# Paths below this slack (ps) get the skew, a margin for routing, which cost
# an ECO's changes up to 4 ps on route-04.
set skew_target 5
set skew_endpoints 100

# cells that repair from the clock tree on may not use
# The scan flip-flops may change size and threshold voltage there, which the
# stages before leave alone so that scan cells come only from the swap. On
# route-05's routed block an SLVT SDFHx1 in place of the LVT one at
# u_nco.pilot_adjust_valid took its worst path from -21.7 to -6.7 ps, an
# SDFHx4 of SLVT to +8.6 ps, and an SLVT flip-flop at the slicer's
# ring_points_less_one[1] took -15.1 to +1.5 ps.
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}
