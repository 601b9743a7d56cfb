source $::env(FLOW_COMMON)/setup.tcl
set eco_dir $::env(ECO_BUILD)
set ::clock_tree_built 1
set mode $::env(ECO_MODE)
set flow_corners $::env(ECO_CORNER)
set ::env(FLOW_SDC) $project_dir/constraints/coati_cls/$mode.sdc
source $project_dir/eco/default_action/common.tcl
load_design $eco_dir/$::env(ECO_INPUT)
set block [ord::get_db_block]
set_dont_use $dont_use_cells
load_state

# HOLD
# One mode and corner a session, since with several corners loaded the
# generated clocks' latencies mix. The margin covers the step from placement
# estimates to the routed extraction.
estimate_with_base $build_dir/8_final.spef
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
repair_scope {
  repair_timing -hold -hold_margin 8
}
legalize
report_worst_slack -min -digits 1
report_checks -path_delay min -digits 1 -fields {fanout}

save_state
write_db $eco_dir/$::env(ECO_OUTPUT)
