# Clock tree settings

# clock ports, core first
set clock_ports {core_clk fe_clk0 fe_clk1 fe_clk2 fe_clk3 cfg_clk}

# buffers
# SLVT buffers keep the core tree under its insertion target at the slow
# corner. They are a few hundred cells, well inside the SLVT share.
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL}
set clock_wire_layer M5

# leaf clusters
set cluster_size 24
set cluster_diameter 20

# targets at the slow corner, ps
set max_insertion 350
set max_skew 80

# repair after the tree
set setup_margin 0
set hold_margin 10
set repair_tns_percent 20
set max_hold_buffer_percent 10
