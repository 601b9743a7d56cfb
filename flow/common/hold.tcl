source $::env(FLOW_COMMON)/setup.tcl

# ONE CORNER
# With both corners loaded, a generated clock takes the slow corner's source
# latency at the fast one too, and the clocks behind the AXI divider and the
# forwarded axi_aclk then showed about 100 ps of hold misses that a session
# of one corner does not see. Setup was repaired at the slow corner before.
set ::clock_tree_built 1
set flow_corners [expr {[info exists ::env(FLOW_HOLD_CORNER)] ? $::env(FLOW_HOLD_CORNER) : "fast"}]
set ::env(FLOW_SDC) $::env(FLOW_HOLD_SDC)
load_design $build_dir/$::env(FLOW_HOLD_INPUT) placement
set_dont_use $dont_use_cells

# HOLD REPAIR
# One session a mode: the BIST paths into the SRAMs are held off in
# functional mode and live in the test modes. The SRAM pins need about 50 ps
# of hold at every corner. The margin covers the difference between
# placement estimates and extraction; the ECO stage repairs what is left on
# the extracted database.
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage [file rootname $::env(FLOW_HOLD_OUTPUT)]_[file rootname [file tail $::env(FLOW_HOLD_SDC)]]_$flow_corners

global_connect
write_db $build_dir/$::env(FLOW_HOLD_OUTPUT)
