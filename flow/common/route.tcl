source $::env(FLOW_COMMON)/setup.tcl
set ::clock_tree_built 1
load_design $build_dir/6_cts.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
file mkdir $build_dir/reports

# CLOCK SPACING
# Every clock net above the leaves, and the clock port nets, take twice the
# default spacing on the clock layers, so that the routes of a later change
# keep clear of them. The rule comes after the tree, since repair after the
# tree stopped on ODB-0445 with it.
create_ndr -name clock_spacing -spacing "M4:$max_signal_layer *2"

# The top's clock pins are on M6, one track from their neighbours, and the
# first routed top left five spacing violations at them. Its clock port nets
# keep the default spacing on M6.
if {$design eq "coati_cls"} {
  create_ndr -name clock_port_spacing -spacing "M4:M5 *2 M7 *2"
}
set spaced 0
foreach net [clock_spacing_nets] {
  set rule clock_spacing
  if {$design eq "coati_cls" && [llength [$net getBTerms]] > 0} {
    set rule clock_port_spacing
  }
  assign_ndr -ndr $rule -net [$net getName]
  incr spaced
}
puts "ROUTE clock spacing rule on $spaced nets"

# GLOBAL ROUTE
# global_route stops with an error while any overflow is left, and the stage
# stops with it.
tee -variable route_log [list global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/reports/7_congestion.rpt]
set overflow ""
foreach line [split $route_log "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
    set overflow $total
  }
}
if {$overflow eq ""} {
  error "no overflow figure in the global router's report"
}
puts "ROUTE global-route overflow $overflow"
if {$overflow != 0} {
  error "global route left an overflow of $overflow"
}
estimate_parasitics -global_routing
report_clock_skew -digits 1
report_stage 7_global_route

# TIMING REPAIR ON GLOBAL ROUTES
# Hold follows in a session of the fast corner alone (hold.tcl).
global_route -start_incremental
# Extraction read up to 54 ps worse than the global-route estimate on the
# first routed engine, so setup is repaired here with a 20 ps margin.
# The top keeps more slew margin: its lockup latches drive the long scan
# wires into the engines, which came out at 360 ps once extracted.
set_max_fanout 24 [current_design]
set slew_margin [dict get {cls_engine 10 coati_cls 30} $design]
repair_design -slew_margin $slew_margin -cap_margin 10
repair_timing -setup -setup_margin 20 -repair_tns 100
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/7_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage 7_global_route_repair

global_connect
write_db $build_dir/7_1_groute.odb
