# Run in sta from the project root, one setup and one corner a session, e.g.
#   env ABSTRACT_SETUP=flat ABSTRACT_CORNER=SS sta -no_splash -exit scripts/abstract_check.tcl
# Setups: flat and engine_view time the top (engines flat, or by their Liberty view), top_view the
# top's Liberty view in a wrapper; engine_flat and engine_view_alone do the same for the engine.
source [file join [file dirname [info script]] sta_common.tcl]

set setup [setting ABSTRACT_SETUP flat]
set corner [setting ABSTRACT_CORNER SS]
set mode [setting ABSTRACT_MODE func]
set failure_prefix "ABSTRACT FAIL $setup $mode $corner"
if {$corner ni {SS FF}} {
  give_up "corner must be SS or FF"
}
set report_dir [setting ABSTRACT_REPORTS build/own/abstract]
set view_corner [dict get {SS slow FF fast} $corner]
set handoff [setting HANDOFF_DIR build/handoff]
set engine_netlist $handoff/cls_engine/cls_engine.v
set top_netlist $handoff/coati_cls/coati_cls.v
set engine_spef $handoff/cls_engine/cls_engine_$view_corner.spef
set top_spef $handoff/coati_cls/coati_cls_$view_corner.spef
set stitched_top $report_dir/stitched_${corner}_top.spef
set stitched_engine $report_dir/stitched_${corner}_engine.spef
set engine_view $handoff/cls_engine/cls_engine_$view_corner.lib
set top_view $handoff/coati_cls/coati_cls_$view_corner.lib
set engines {u_engine0 u_engine1 u_engine2 u_engine3}

set level [expr {$setup in {engine_flat engine_view_alone} ? "cls_engine" : "coati_cls"}]
switch $setup {
  flat {
    set inputs [list $engine_netlist $top_netlist $stitched_top $stitched_engine constraints/$level/$mode.sdc]
  }
  engine_view {
    set inputs [list $engine_view $top_netlist $top_spef constraints/$level/$mode.sdc]
  }
  top_view {
    set inputs [list $top_view $top_netlist \
      $handoff/coati_cls/coati_cls_${mode}_$view_corner.sdc]
  }
  engine_flat {
    set inputs [list $engine_netlist $engine_spef constraints/$level/$mode.sdc]
  }
  engine_view_alone {
    set inputs [list $engine_view $engine_netlist \
      $handoff/cls_engine/cls_engine_${mode}_$view_corner.sdc]
  }
  default {
    give_up "unknown setup $setup"
  }
}
foreach path $inputs {
  if {![file readable $path] || [file size $path] == 0} {
    give_up "no $path"
  }
}
if {![info exists ::env(FLOW_HOME)]} {
  give_up "FLOW_HOME is not set"
}
file mkdir $report_dir
set name ${setup}_${mode}_$corner

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_asap7_libraries $lib_dir $corner $report_dir/${name}_

# A view that does not parse, or that is of another cell or corner (by its name and its nominal
# voltage, against the kit's), stops the session.
proc nominal_voltage {path} {
  set channel [open "|zcat -f $path"]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)} $line -> voltage]} {
      break
    }
  }
  catch {close $channel}
  return [expr {[info exists voltage] ? $voltage : ""}]
}

proc read_view {path cell} {
  global view_corner lib_dir corner
  if {[catch {read_liberty $path} message]} {
    give_up "cannot read $path: $message"
  }
  set names [lmap library [get_libs -quiet ${cell}_*] {get_name $library}]
  if {"${cell}_$view_corner" ni $names || [get_lib_cells -quiet ${cell}_$view_corner/$cell] eq ""} {
    give_up "$path holds [join $names {, }], not the cell $cell of library ${cell}_$view_corner"
  }
  set kit [nominal_voltage [lindex [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*] 0]]
  set voltage [nominal_voltage $path]
  if {$voltage eq "" || $kit eq "" || abs($voltage - $kit) > 1e-6} {
    give_up "$path is at $voltage V, the kit's $corner cells at $kit V"
  }
}
if {$setup in {engine_view engine_view_alone}} {
  read_view $engine_view cls_engine
}
if {$setup eq "top_view"} {
  read_view $top_view coati_cls
}

# WRAPPER
# A module with the block's ports, its view inside, so that the hand-off SDC names the same ports.
proc write_wrapper {netlist cell path} {
  set channel [open $netlist]
  set header ""
  set declarations {}
  set inside 0
  while {[gets $channel line] >= 0} {
    if {!$inside && [regexp "^module $cell\\M" $line]} {
      set inside 1
    }
    if {!$inside} {
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s} $line]} {
      lappend declarations $line
    } elseif {[llength $declarations] > 0} {
      break
    } else {
      append header $line
    }
  }
  close $channel
  if {![regexp {\(([^)]*)\)} $header -> ports] || [llength $declarations] == 0} {
    give_up "no module $cell with ports in $netlist"
  }
  set names [lmap port [split $ports ","] {string trim $port}]
  set out [open $path w]
  puts $out "module ${cell}_wrapper ([join $names {, }]);"
  puts $out [join $declarations "\n"]
  puts $out " $cell u_block ([join [lmap port $names {format ".%s(%s)" $port $port}] {, }]);"
  puts $out "endmodule"
  close $out
}

# NETLISTS
switch $setup {
  flat {
    read_verilog $engine_netlist
    read_verilog $top_netlist
  }
  engine_view - engine_flat {
    read_verilog [expr {$setup eq "engine_flat" ? $engine_netlist : $top_netlist}]
  }
  top_view - engine_view_alone {
    set cell [expr {$setup eq "top_view" ? "coati_cls" : "cls_engine"}]
    set wrapper $report_dir/${name}_wrapper.v
    write_wrapper [expr {$setup eq "top_view" ? $top_netlist : $engine_netlist}] $cell $wrapper
    read_verilog $wrapper
    set level ${cell}_wrapper
  }
}
if {[catch {link_design $level} message]} {
  give_up "link_design $level: $message"
}
if {$level eq "coati_cls"} {
  foreach engine $engines {
    if {[get_cells -quiet $engine] eq ""} {
      give_up "no instance $engine"
    }
    set linked [llength [get_cells -quiet $engine/*]]
    if {($setup eq "flat") != ($linked > 0)} {
      give_up "$engine is [expr {$linked > 0 ? "" : "not "}]linked to the engine netlist"
    }
  }
}

# PARASITICS
# The flat design reads the extractions as flat_spef.py stitches them, because OpenSTA keeps one
# network a net. Each net across an engine's edge is then one net of the top's SPEF, and the engine's
# SPEF, read once for every instance, holds the rest.
proc read_parasitics {} {
  global setup engines stitched_top stitched_engine top_spef engine_spef
  switch $setup {
    flat {
      foreach engine $engines {
        if {[catch {read_spef -path $engine $stitched_engine} message]} {
          give_up "read_spef $stitched_engine for $engine: $message"
        }
      }
      set spef $stitched_top
    }
    engine_view {
      set spef $top_spef
    }
    engine_flat {
      set spef $engine_spef
    }
    default {
      return
    }
  }
  if {[catch {read_spef $spef} message]} {
    give_up "read_spef $spef: $message"
  }
}
read_parasitics

# CONSTRAINTS
# The project's SDC on the netlists, the hand-off SDC on a view. Both are read as the views were
# written, with no driving cell on the clock ports.
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1

# Port budgets of the flat top count from the top's own registers, as in sign-off, where the
# engines are views.
if {$setup eq "flat"} {
  rename ::sta::all_registers ::sta::all_registers_flat
  proc ::sta::all_registers {args} {
    set found {}
    foreach pin [::sta::all_registers_flat {*}$args] {
      if {![string match u_engine*/* [get_full_name $pin]]} {
        lappend found $pin
      }
    }
    return $found
  }
}
switch $setup {
  top_view {
    set sdc $handoff/coati_cls/coati_cls_${mode}_$view_corner.sdc
  }
  engine_view_alone {
    set sdc $handoff/cls_engine/cls_engine_${mode}_$view_corner.sdc
  }
  default {
    set sdc constraints/[expr {$setup eq "engine_flat" ? "cls_engine" : "coati_cls"}]/$mode.sdc
  }
}
# The wrapper is the design here, so the hand-off SDC is read without its current_design.
if {$setup in {top_view engine_view_alone}} {
  set channel [open $sdc]
  set text [regsub -all -line {^current_design .*$} [read $channel] ""]
  close $channel
  set sdc $report_dir/${name}_[file tail $sdc]
  set channel [open $sdc w]
  puts -nonewline $channel $text
  close $channel
}
if {[catch {read_sdc $sdc} message]} {
  give_up "read_sdc $sdc: $message"
}
# The views are measured with this transition at the clock port (flow/common/abstract.tcl), and every
# session gives it the same.
set_input_transition [clock_port_transition [expr {$setup in {engine_flat engine_view_alone} ? "cls_engine" : "coati_cls"}] $corner] [get_ports clk]
# The hand-off SDC leaves the derates to the chip, which applies its on-chip variation to a view's
# delay arcs as to its own cells.
if {$setup in {top_view engine_view_alone}} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}
set_propagated_clock [all_clocks]
read_parasitics
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Every driver that switches must have its whole net annotated. The open outputs of the spare
# cells have no net.
if {$setup in {flat engine_view engine_flat}} {
  set annotation [annotation_report $report_dir/$name.parasitics.rpt]
  set short {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+)$} $line -> driver]} {
      set pin [sta::find_pin $driver]
      if {$pin ne "NULL" && [$pin net] eq "NULL"} {
        continue
      }
      if {$pin eq "NULL" || [sta::pin_sim_logic_value $pin] ni {0 1}} {
        lappend short $driver
      }
    }
  }
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    give_up "cannot read report_parasitic_annotation, see $report_dir/$name.parasitics.rpt"
  }
  if {[llength $short] > 0} {
    give_up "[llength $short] drivers short of parasitics, such as [lindex $short 0]"
  }
}

# SLACK THROUGH A BOUNDARY PIN
# The worst slack of the paths through a pin: at the pin itself where it is a leaf, else over the
# leaf pins that it feeds across the boundary (inside an engine for an input, outside for an output).
# A pin held by case analysis has no paths. The slack is read from the worst path through the pin:
# OpenSTA's pin property read up to 51 ps above its own path report behind a view's output that has
# an early and a late arc. Clock pins are left out, since the paths through them are every path of
# the block.
proc slack_of {pins side} {
  set worst ""
  foreach pin $pins {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    set delay [expr {$side eq "max" ? "max" : "min"}]
    if {[catch {find_timing_paths -through $pin -path_delay $delay -group_path_count 1 \
        -endpoint_path_count 1} ends]} {
      give_up "no paths through [get_full_name $pin]: $ends"
    }
    foreach path_end $ends {
      if {[$path_end is_unconstrained]} {
        continue
      }
      set slack [sta::time_sta_ui [$path_end slack]]
      if {![string is double $slack]} {
        give_up "slack '$slack' through [get_full_name $pin]"
      }
      if {abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

# An input's leaf pins are those on its own net inside the engine. The net's connected pins would also
# take those behind the engine's other pins on the same top net (the four bist_bank_sel bits of a bank
# share one), and with them the worst slack through any of those pins.
proc across {pin instance direction} {
  set net [expr {$direction eq "input" ? [[$pin term] net] : [$pin net]}]
  if {$net eq "NULL" || $net eq ""} {
    return {}
  }
  set found {}
  set iterator [expr {$direction eq "input" ? [$net pin_iterator] : [$net connected_pin_iterator]}]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_hierarchical]} {
      continue
    }
    set inside [string match $instance/* [get_full_name $other]]
    if {$direction eq "input" && $inside && [sta::pin_direction $other] eq "input"} {
      lappend found $other
    } elseif {$direction eq "output" && !$inside && ([sta::pin_direction $other] eq "input" \
        || ([$other is_top_level_port] && [sta::pin_direction $other] eq "output"))} {
      lappend found $other
    }
  }
  $iterator finish
  return $found
}

set rows {}
set clock_pins 0
proc add_row {scope port direction pins} {
  global rows clock_pins
  foreach pin $pins {
    if {[sta::is_clock $pin]} {
      incr clock_pins
      return
    }
  }
  lappend rows [list $scope $port $direction [slack_of $pins max] [slack_of $pins min]]
}

if {$setup in {flat engine_view}} {
  foreach engine $engines {
    foreach pin [get_pins $engine/*] {
      set port [string range [get_full_name $pin] [string length $engine/] end]
      set direction [sta::pin_direction $pin]
      if {$port in {VDD VSS} || $direction ni {input output}} {
        continue
      }
      if {$direction eq "input" && ![$pin is_hierarchical]} {
        set pins [list $pin]
      } else {
        set pins [across $pin $engine $direction]
      }
      add_row $engine $port $direction $pins
    }
  }
}
foreach port [get_ports *] {
  set pin [sta::get_port_pin_error pin $port]
  set direction [sta::pin_direction $pin]
  if {[get_full_name $port] in {VDD VSS} || $direction ni {input output}} {
    continue
  }
  add_row port [get_full_name $port] $direction [list $pin]
}

# SRAM PATHS
# Pins in the logic cone of an SRAM pin, ahead of its inputs or behind its outputs, may lie on a path
# that rests on the SRAMs' typical-only views. Case analysis is not followed, so the set is the larger.
proc cone {pins forward} {
  set seen {}
  set waiting {}
  foreach pin $pins {
    lappend waiting {*}[$pin vertices]
  }
  for {set at 0} {$at < [llength $waiting]} {incr at} {
    set vertex [lindex $waiting $at]
    if {[dict exists $seen $vertex]} {
      continue
    }
    dict set seen $vertex 1
    set edges [expr {$forward ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {wire combinational}} {
        lappend waiting [expr {$forward ? [$edge to] : [$edge from]}]
      }
    }
    $edges finish
  }
  return [lmap vertex [dict keys $seen] {get_full_name [$vertex pin]}]
}

set sram_pins {}
if {$setup in {flat engine_flat}} {
  set srams [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"]
  if {[llength $srams] == 0} {
    give_up "no SRAM instance found"
  }
  set sram_inputs [get_pins -quiet -of_objects $srams -filter "direction == input"]
  set sram_outputs [get_pins -quiet -of_objects $srams -filter "direction == output"]
  foreach pin [concat [cone $sram_inputs 0] [cone $sram_outputs 1]] {
    dict set sram_pins $pin 1
  }
  puts "ABSTRACT $setup $corner: [dict size $sram_pins] pins on SRAM paths, from [llength $srams] SRAMs"
}
proc on_sram_path {scope port direction} {
  global sram_pins setup
  if {$setup ni {flat engine_flat}} {
    return -
  }
  if {$scope eq "port"} {
    return [expr {[dict exists $sram_pins $port] ? "yes" : "no"}]
  }
  set pin [get_pins $scope/$port]
  foreach other [concat [list $pin] [across $pin $scope $direction]] {
    if {[dict exists $sram_pins [get_full_name $other]]} {
      return yes
    }
  }
  return no
}

# TABLE
set table $report_dir/$name.tsv
set channel [open $table w]
puts $channel [join {scope pin direction setup_ps hold_ps sram_path} "\t"]
set timed 0
foreach row $rows {
  lassign $row scope port direction setup_slack hold_slack
  if {$setup_slack ne "" || $hold_slack ne ""} {
    incr timed
  }
  puts $channel [join [list $scope $port $direction \
    [expr {$setup_slack eq "" ? "untimed" : [format %.2f $setup_slack]}] \
    [expr {$hold_slack eq "" ? "untimed" : [format %.2f $hold_slack]}] \
    [on_sram_path $scope $port $direction]] "\t"]
}
close $channel
if {[llength $rows] == 0 || $timed == 0} {
  give_up "[llength $rows] boundary pins, $timed of them timed"
}
puts [format "ABSTRACT %s %s: %d boundary pins and %d clock pins, %d timed, worst setup %.1f ps, hold %.1f ps, in %s" $setup $corner \
  [llength $rows] $clock_pins $timed [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $table]
puts "ABSTRACT DONE $setup $mode $corner"
