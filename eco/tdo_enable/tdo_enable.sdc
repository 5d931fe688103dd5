# TDO output enable, read after constraints/beryl_rcmc.sdc

# launched with jtag_tdo on the falling edge of TCK, so it has the same 45% of TCK outside the block
set tap_enable_outside [at_mean_arrival tck]
set_output_delay {*}$tap_enable_outside -max 22.5 [get_ports jtag_tdo_en]
set_output_delay {*}$tap_enable_outside -min 0.0 [get_ports jtag_tdo_en]
