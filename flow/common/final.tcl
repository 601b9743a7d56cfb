source $::env(FLOW_COMMON)/setup.tcl
set ::clock_tree_built 1
load_design $build_dir/7_3_eco.odb

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
write_db $build_dir/8_final.odb
write_def $build_dir/8_final.def
write_verilog $build_dir/8_final.v

# PARASITICS
# The kit has one set of extraction rules. Each corner reads the SPEF on its
# own, since a single read left the fast corner's hold a few ps off.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_final.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/8_final.spef
}

# REPORTS
report_clock_skew -digits 1
report_stage 8_final
report_check_types -max_slew -max_capacitance -max_fanout -violators
