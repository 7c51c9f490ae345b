# Synthesis settings

# mapping
set clock_period_ps 888.9
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}
