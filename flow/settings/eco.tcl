# ECO settings

# output, beside the flow's own
set eco_dir $out_dir/eco

# repair
# The ECO works on the worst endpoints only, so that the re-route stays small.
set eco_tns_percent 0
set eco_setup_iterations 300
