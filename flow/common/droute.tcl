source $::env(FLOW_COMMON)/setup.tcl
set ::clock_tree_built 1
load_design $build_dir/7_2_hold.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
file mkdir $build_dir/reports

# GLOBAL ROUTE
# Again over the hold buffers, for the guides of the detailed router.
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/reports/7_congestion_final.rpt
estimate_parasitics -global_routing
report_stage 7_global_route_final

# ANTENNAS
# Repair only where the technology has antenna rules; the ASAP7 LEF has none.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_layers
  }
}
if {$antenna_layers > 0} {
  repair_antennas -iterations 5
  check_placement -verbose
} else {
  puts "ROUTE no antenna rules in the technology LEF"
}

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/7_route_drc.rpt \
  -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $build_dir/reports/7_route_drc.rpt]} {
  set report [open $build_dir/reports/7_route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $report
}
puts "ROUTE detailed-route violations $violations"
write_db $build_dir/7_route_detailed.odb
check_antennas

# FILL
# Plain fill cells, no decaps, so that no cell shape lands beside a routed
# wire. Each Vt flavour in the rows needs fill of its own implant.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $build_dir/7_route.odb
write_def $build_dir/7_route.def
