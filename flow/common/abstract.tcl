source $::env(FLOW_COMMON)/setup.tcl
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set mode [expr {[info exists ::env(FLOW_VIEW_MODE)] ? $::env(FLOW_VIEW_MODE) : "func"}]
set views $build_dir/abstract
set work $views/modes
file mkdir $work

# ONE CORNER AND ONE MODE
# With both corners loaded the fast view would get the slow clock-to-output.
# TIMING_VIEW keeps the driving cell off the clock port in the constraints,
# since write_timing_model would add its delay to every arc. Each mode's
# arcs are measured in a session of their own and merged by liberty_view.py.
set ::env(TIMING_VIEW) 1
set input_slews {10 30 80 200 500}
set ::env(TIMING_ARC_SLEW) [lindex $input_slews 0]
set ::env(FLOW_SDC) $project_dir/constraints/$design/$mode.sdc
set flow_corners $corner

# ROUTED BLOCK
# Propagated clocks and the extracted wires give the views the block's own
# insertion delay, which the top's tree balances against. Views from the
# repaired block have ideal clocks and serve only the early checks.
set source $::env(FLOW_ABSTRACT_INPUT)
if {$source eq "8_final.odb"} {
  set ::clock_tree_built 1
  load_design $build_dir/8_final.odb $build_dir/8_final.spef
} else {
  load_design $build_dir/$source placement
}

# CLOCK EDGE
# The constraints leave the clock port without a driver, since
# write_timing_model would add the driver's delay to every arc, and with it
# without a transition. The port gets the edge that it sees where the level is
# used, and the abstract check times flat with the same edge.
source $project_dir/scripts/sta_common.tcl
set_input_transition [clock_port_transition $design $corner] [get_ports clk]

# MODE PINS
# The views serve every mode of the top. The engine's functional constraints
# hold bist_mode and the register behind it at 0, which left the views with no
# arc at that pin. The shift session frees scan_en and test_mode, which every
# mode holds, so that both get arcs to the flops and muxes they drive.
if {$design eq "cls_engine" && $mode eq "func"} {
  unset_case_analysis [get_ports bist_mode]
  unset_case_analysis [get_pins -of_objects [get_cells {u_bist_port.mode*}] -filter "direction == output"]
}
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# GENERATED CLOCKS
# The views relate arcs to clocks on input ports, so the top's AXI4-Lite
# ports count from clk through the divider's gate. The hand-off SDC divides
# it again.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}
set tap_inputs [get_ports -quiet {tms tdi trst_n}]
set tap_outputs [get_ports -quiet tdo]
set clock_ports [get_ports -quiet {clk tck}]
proc clock_of {port} {
  global tap_inputs tap_outputs
  return [expr {[lsearch -exact [concat $tap_inputs $tap_outputs] $port] >= 0 ? "tck" : "clk"}]
}

# PORT DELAYS
# Every data port is timed from or to the clock edge at the block's pin, so
# that each arc is the block's own share of the path.
set data_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports $port] < 0} {
    lappend data_inputs $port
  }
}
unset_input_delay $data_inputs
unset_output_delay [all_outputs]
foreach port $data_inputs {
  set_input_delay 0 -clock [clock_of $port] $port
}
foreach port [all_outputs] {
  set_output_delay 0 -clock [clock_of $port] $port
}

set table [open $work/${design}_${mode}_$corner.tsv w]
puts $table "# liberty_view.py input: $design $mode $corner"

# PathEnd and Path give times in seconds.
proc ps {time} {
  return [sta::time_sta_ui $time]
}


# A register that opens on the falling edge launches from it.
proc launch_edge {path_end} {
  set start [get_property $path_end startpoint]
  if {[get_property $start is_port]} {
    return rise
  }
  set cell [get_property [get_cells -of_objects $start] ref_name]
  return [expr {[regexp {^(DFFL|DLL)} $cell] ? "fall" : "rise"}]
}

proc related_of {path_end} {
  set name [get_name [$path_end target_clk]]
  if {$name ni {clk tck}} {
    error "path to [get_full_name [$path_end pin]] is captured by $name"
  }
  return $name
}

# CONSTRAINT ARCS
# Setup, hold, recovery and removal at each input, with the constraints'
# derates, since the top applies none to a check. The value bounds every
# register behind the pin: the data's share of the path plus the register's
# own margin, against the capture clock's latency from the block's pin. The
# inputs have no driver here, only a transition, swept over the table's
# index: a slow edge at an engine pin (a lockup latch across the channel)
# stretches the first cell's delay. Setup counts the data from the pin, with
# the wire to the first cell; hold counts it from that first cell.
sta::worst_slack_cmd max
set constraint_count 0
set through_count 0
set unclocked_count 0
foreach slew $input_slews {
  set_input_transition $slew $data_inputs
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      set ends [find_timing_paths -${transition}_from $port -path_delay min_max \
        -group_path_count 1000000 -endpoint_path_count 1]
      foreach path_end $ends {
        if {[$path_end is_unconstrained]} {
          continue
        }
        if {[$path_end target_clk] eq "NULL"} {
          incr unclocked_count
          continue
        }
        set late [expr {[$path_end min_max] eq "max"}]
        set points [get_property $path_end points]
        set from [lindex $points [expr {$late ? 0 : 1}]]
        set data [expr {[ps [$path_end data_arrival_time]] - [get_property $from arrival]}]
        # A path to an output port is a path through the block, also where a
        # set_max_delay from the port bounds it.
        if {[$path_end is_output_delay] || [[$path_end pin] is_top_level_port]} {
          set to [get_full_name [$path_end pin]]
          puts $table [join [list through $name $to [$path_end min_max] $transition $data] "\t"]
          incr through_count
          continue
        }
        set role [$path_end check_role]
        set edge [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
        # The reset pins' set_max_delay ignores the clock's latency, and the
        # hand-off SDC carries it, so their arcs leave the latency out too.
        set latency [expr {[$path_end is_path_delay] ? 0.0 : [ps [$path_end target_clk_delay]]}]
        set margin [ps [$path_end margin]]
        if {$role in {setup recovery}} {
          set value [expr {$data + $margin - $latency}]
        } elseif {$role in {hold removal}} {
          set value [expr {$margin + $latency - $data}]
        } else {
          continue
        }
        puts $table [join [list constraint $name [related_of $path_end] ${role}_$edge $transition $slew \
          [format %.4f $value]] "\t"]
        incr constraint_count
      }
    }
  }
}
puts "ABSTRACT $mode $corner: $constraint_count constraint ends at [llength $input_slews] input slews, $through_count through paths, $unclocked_count with no clock"

# NOMINAL DELAYS
# The top derates a view's delay arcs as its own cells, so they are measured
# without the on-chip variation. The SRAMs keep the extra half of their
# derate, which stands for their typical-only views.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -early -cell_delay 0.95 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.05 [get_lib_cells */fakeram*]

if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
set model $work/${design}_${mode}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# CLOCK TREE
# The earliest and latest clock arrival at the block's registers, an
# engine's counted to its own registers through its view.
set tree {}
set fall_edge [ps [lindex [[get_clocks clk] waveform] 1]]
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set inside_min 0.0
  set inside_max 0.0
  if {$master eq "cls_engine"} {
    set channel [open [macro_liberty cls_engine $corner]]
    set text [read $channel]
    close $channel
    if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> inside_min] \
        || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> inside_max]} {
      error "no clock tree paths in the engine's $corner view"
    }
  } elseif {[string match fakeram* $master]} {
    continue
  }
  foreach bound {min max} {
    foreach transition {rise fall} {
      set arrival [get_property $pin arrival_${bound}_$transition]
      if {$arrival eq "" || abs($arrival) > 1e20} {
        continue
      }
      if {$transition eq "fall"} {
        set arrival [expr {$arrival - $fall_edge}]
      }
      lappend tree [list $bound $transition [expr {$arrival + [set inside_$bound]}]]
    }
  }
}
foreach transition {rise fall} {
  set earliest ""
  set latest ""
  foreach item $tree {
    lassign $item bound edge arrival
    if {$edge ne $transition} {
      continue
    }
    if {$bound eq "min" && ($earliest eq "" || $arrival < $earliest)} {
      set earliest $arrival
    }
    if {$bound eq "max" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  if {$earliest eq "" || $latest eq ""} {
    error "no $transition clock arrival at the registers"
  }
  puts $table [join [list tree clk min $transition [format %.4f $earliest]] "\t"]
  puts $table [join [list tree clk max $transition [format %.4f $latest]] "\t"]
}

# DELAY ARCS
# Clock to output, latest and earliest, at the constraints' load. OpenSTA
# keeps the reduced parasitics of a port's net when only its load changes,
# so the model's tables give the slope over load and these the level. The
# late arc is the latest launch of any mode, the early one the earliest.
set load 10.0
set_load -pin_load $load [all_outputs]
set delay_count 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin_error pin $port]
  foreach transition {rise fall} {
    foreach {bound check} {max late min early} {
      set ends [find_timing_paths -${transition}_to $port -path_delay $bound -group_path_count 1000 \
        -endpoint_path_count 1]
      foreach path_end $ends {
        if {[$path_end is_unconstrained] || ![$path_end is_output_delay]} {
          continue
        }
        if {[get_property [get_property $path_end startpoint] is_port]} {
          continue
        }
        set clock [get_property $path_end startpoint_clock]
        set edge [launch_edge $path_end]
        set offset [ps [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
        set delay [expr {[ps [$path_end data_arrival_time]] - $offset}]
        set slew [get_property $pin slew_${bound}_$transition]
        puts $table [join [list delay $name [get_name $clock] [dict get {rise rising_edge fall falling_edge} $edge] $check $transition $load \
          [format %.4f $delay] [format %.4f $slew]] "\t"]
        incr delay_count
      }
    }
  }
}
puts $table "end"
close $table
puts "ABSTRACT $mode $corner: $delay_count delay points"
