source $::env(FLOW_COMMON)/setup.tcl
read_db $build_dir/$::env(FLOW_EXTRACT_INPUT)

# PARASITICS
# In a session of its own: extraction drops the router's patches from the
# database in memory, so nothing is written here but the SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$::env(FLOW_EXTRACT_OUTPUT)
