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

proc mean_clock_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# ROUTED BLOCK
# Propagated clocks and the extracted wires give the views the block's own
# insertion delay, which the top's tree balances against. Views from the
# repaired block have ideal clocks and serve only the early checks.
set source $::env(FLOW_ABSTRACT_INPUT)
if {$source eq "8_final.odb"} {
  set ::clock_tree_built 1
  load_design $build_dir/8_final.odb $build_dir/8_final.spef
  puts "ABSTRACT $corner mean clock arrival [format %.1f [mean_clock_arrival clk]] ps"
} else {
  load_design $build_dir/$source placement
}

# MODE PINS
# The views serve every mode of the top. The engine's functional constraints
# hold bist_mode and the register behind it at 0, which left the views with no
# arc at that pin: the top's sign-off, which times the engines through their
# views, did not time the paths into it in any mode, while flat timing did.
if {$design eq "cls_engine"} {
  unset_case_analysis [get_ports bist_mode]
  unset_case_analysis [get_pins -of_objects [get_cells {u_bist_port.mode*}] -filter "direction == output"]
}

# GENERATED CLOCKS
# write_timing_model relates arcs only to clocks on input ports, so the top's
# AXI4-Lite ports, timed on clk_axi and axi_aclk, got no arcs at all. Without
# the generated clocks clk reaches those registers and axi_aclk through the
# gate, and their arcs count from clk. The hand-off SDC divides it again.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
