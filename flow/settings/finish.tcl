# Finishing settings

# fill
# The filler of each gap takes the threshold voltage of its neighbors, so
# every flavor is listed.
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# cells left out of the netlist
set physical_only_cells [concat TAPCELL_ASAP7_75t_L $fill_cells]
