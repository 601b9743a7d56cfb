source $::env(FLOW_COMMON)/setup.tcl
load_design $build_dir/4_place.odb
set_dont_use $dont_use_cells
estimate_parasitics -placement

# ELECTRICAL REPAIR
# The engine's reset reaches 2,500 flops. With the default fanout its tree had
# 60 to 90 loads a buffer, 300 ps slews and 50 ps more delay once extracted
# than the global-route estimate, which missed setup by 46 ps.
set_max_fanout 24 [current_design]
# Case analysis on the test pins keeps repair off their nets, which left the
# scan enable driving 2,563 scan flops straight from its port (25 ns slew).
unset_case_analysis [get_ports {scan_en test_mode}]
# At the top, two key bits ran from the ingress in the south spine to the
# north-west engine's pins on one BUFx2 each, which the placement estimate
# passed and the extracted layout read at 346 and 342 ps of slew against 320
# at SS. Wires of the top are cut at 120 um (a trial at 100 um added 1,174
# buffers instead of 482). The engine keeps no limit: its signed-off layout has
# no slew miss.
set max_wire_length [dict get {cls_engine {} coati_cls {-max_wire_length 120}} $design]
repair_design -slew_margin 10 -cap_margin 10 {*}$max_wire_length
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_stage 5_repair_design

# TIMING REPAIR
# Setup is repaired against the slow corner and hold against both. The
# 10 ps of hold margin covers the difference to flat timing at the top.
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 5_repair

global_connect
write_db $build_dir/5_repair.odb
