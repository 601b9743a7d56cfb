source $::env(FLOW_COMMON)/setup.tcl
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set views $build_dir/abstract
file mkdir $views

# ONE CORNER
# With both corners loaded the fast view would get the slow clock-to-output.
# TIMING_VIEW keeps the driving cell off the clock port in the constraints,
# since write_timing_model would add its delay to every arc.
set ::env(TIMING_VIEW) 1
set flow_corners $corner
load_design $build_dir/5_repair.odb
estimate_parasitics -placement

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
