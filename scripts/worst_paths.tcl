# Worst setup and hold paths of a level's repaired database at both corners,
# for the run records under runs/.
source $::env(FLOW_COMMON)/setup.tcl
load_design $build_dir/5_repair.odb
estimate_parasitics -placement

puts "WORST design=$design database=5_repair.odb parasitics=placement"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
report_checks -path_delay max -corner slow -fields {fanout} -digits 1
