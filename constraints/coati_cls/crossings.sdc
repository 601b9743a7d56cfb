# TCK AND CLK
# Requests and acknowledges between tck and clk pass two-flop synchronizers, and the words they qualify are held
# until the handshake ends, so these paths get a bound of one clk period instead of a timing between unrelated
# edges.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] 1111
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] 1111
# A hold check between unrelated edges has no meaning for the bounded paths above.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
