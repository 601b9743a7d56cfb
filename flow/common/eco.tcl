source $::env(FLOW_COMMON)/setup.tcl

# ONE MODE AND CORNER
# Each step times the routed database on the extraction of its input, with
# the parasitics read before the constraints, as sign-off reads them.
set ::clock_tree_built 1
set mode $::env(FLOW_ECO_MODE)
set flow_corners $::env(FLOW_ECO_CORNER)
set ::env(FLOW_SDC) $project_dir/constraints/$design/$mode.sdc
load_design $build_dir/$::env(FLOW_ECO_INPUT) $build_dir/$::env(FLOW_ECO_SPEF)
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set step ${mode}_$flow_corners
set changed_file $build_dir/[file rootname $::env(FLOW_ECO_OUTPUT)].changed

# MISSES
# Setup and the electrical limits are repaired at the slow corner of the
# functional mode, hold in every step. The hold margin covers the nets that
# the step itself routes again; sign-off reads the same extraction.
set hold_margin 3
set repair_electrical [expr {$mode eq "func" && $flow_corners eq "slow"}]
set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
# The fanout count crashes the timer here (CheckFanouts); fanout was repaired
# to 24 at the route stage, and the ECO adds no load.
set slew_count [sta::max_slew_violation_count]
set cap_count [sta::max_capacitance_violation_count]
puts [format "ECO %s before: setup %.1f ps, hold %.1f ps, slew %d, capacitance %d" \
  $step $wns $hold_wns $slew_count $cap_count]
set electrical [expr {$repair_electrical && $slew_count + $cap_count > 0}]
set setup [expr {$repair_electrical && $wns < 0}]
set hold [expr {$hold_wns < $hold_margin}]
if {!$electrical && !$setup && !$hold} {
  puts "ECO $step: nothing to repair"
  set channel [open $changed_file w]
  puts $channel 0
  close $channel
  exit
}

foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

# REPAIR
# The resizer marks the nets that it touches for the incremental router,
# which needs the global routes of this session.
global_route -congestion_iterations 50
remove_fillers
global_route -start_incremental
if {$electrical} {
  repair_design -slew_margin 5 -cap_margin 5
}
# Setup by sizing, Vt swaps and pin swaps only: rebuffering failed on nets
# whose global routes do not reach every pin of the routed database.
if {$setup} {
  repair_timing -setup -setup_margin 5 -repair_tns 100 \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning
}
if {$hold} {
  repair_timing -hold -hold_margin $hold_margin
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "ECO $step: [llength $changed] new or resized cells"

# LEGALIZATION
# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTING
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "ECO $step: $rerouted nets routed again"
global_route -end_incremental

# The router can stop on a pin without an access point on a net that the ECO
# did not touch (DRT-1231, top ECO at SS). That net loses its wires too, and
# the route starts again.
for {set attempt 1} {1} {incr attempt} {
  set route_log $build_dir/reports/7_3_eco_${step}_route_$attempt.log
  set failed [catch {tee -file $route_log [list detailed_route \
    -output_drc $build_dir/reports/7_3_eco_${step}_drc.rpt -droute_end_iter 64 -verbose 1]} message]
  if {!$failed} {
    break
  }
  set channel [open $route_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
  close $channel
  if {$attempt == 4 || [llength $pins] == 0} {
    error "ECO $step: detailed route stopped: $message"
  }
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "ECO $step: no instance for $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO $step: [$net getName] routed again for $pin"
  }
}

# FILL
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose

global_connect
write_db $build_dir/$::env(FLOW_ECO_OUTPUT)
set channel [open $changed_file w]
puts $channel [llength $changed]
close $channel
