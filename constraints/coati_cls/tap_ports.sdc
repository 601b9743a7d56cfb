# TAP PORTS
# trst_n reaches the TAP without a synchronizer and is released like tms, so it takes the same budget.
set outside [at_mean_arrival tck]
set tap_inputs [get_ports {tms tdi trst_n}]
set_input_delay {*}$outside -max 10000 $tap_inputs
set_input_delay {*}$outside -min 0 $tap_inputs

# TDO is launched on the falling edge of tck (IEEE 1149.1), and the chip captures it on the next falling edge,
# so its budget counts to that edge.
set_output_delay {*}$outside -clock_fall -max 10000 [get_ports tdo]
set_output_delay {*}$outside -clock_fall -min 0 [get_ports tdo]
