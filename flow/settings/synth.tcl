# Synthesis settings

# mapping
set clock_period_ps 888.9

# ABC's delay target for the logic between registers
# ABC sizes every path down until it just meets -D with no wires, so the period
# itself left nothing for clock-to-output, setup, uncertainty, 5% OCV and the
# placed wires (60 to 100 ps); about 240 ps of the period go to those.
set abc_delay_ps 650
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}
