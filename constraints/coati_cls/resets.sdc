# RESET PINS
# rst_n and axi_aresetn assert asynchronously and are released through synchronizers, and in the scan modes the
# pins drive the resets directly. Each is bounded to one period of the clock it is synchronized to, with no hold
# check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1111
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports axi_aresetn] 2222
set_false_path -hold -from [get_ports axi_aresetn]
