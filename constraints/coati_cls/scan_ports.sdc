# SCAN CHAINS
# The tester's side takes half the clk period of the mode.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {$clk_period / 2.0}] [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max [expr {$clk_period / 2.0}] [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# Outside scan shift nothing samples the scan outputs at the clk period: the tester reads them only in
# shift, at the shift period. The chains from the south engines cross the die to the north edge, so
# setup to these ports is left out in the other modes. Their hold checks stay.
if {!$scan_shift} {
    set_false_path -setup -to [get_ports scan_out]
}
