# SCAN CHAINS
# The tester's side takes half the clk period of the mode.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {$clk_period / 2.0}] [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max [expr {$clk_period / 2.0}] [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
