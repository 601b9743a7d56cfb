source $::env(FLOW_COMMON)/setup.tcl
set ::clock_tree_built 1
load_design $build_dir/7_route.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# The resizer's moves mark nets for the incremental router, which needs the
# global routes of this session.
global_route -congestion_iterations 50
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/7_route.spef
}
report_stage 7_3_eco_extracted

# SETUP ECO
# Extraction reads setup a few ps worse than the estimate on global routes.
# The last misses are repaired on the routed database: only resized and new
# cells move, and only their nets are routed again.
set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
puts "ECO worst setup slack [format %.1f $wns] ps, hold [format %.1f $hold_wns] ps before"
if {$wns < 0 || $hold_wns < 10} {
  foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
  }
  # Sizing, Vt swaps and pin swaps only: the buffering moves failed on nets
  # whose global routes do not reach every pin of the routed database.
  remove_fillers
  global_route -start_incremental
  if {$wns < 0} {
    repair_timing -setup -setup_margin 5 -repair_tns 100 \
      -skip_buffering -skip_buffer_removal -skip_gate_cloning
  }

  # Hold buffers on the last short paths, to 10 ps: sign-off of one corner at
  # a time read the engine's input hold up to 14 ps worse than this session.
  # The two-corner session serves only the engine, which has no generated
  # clocks.
  if {$hold_wns < 10 && $design eq "cls_engine"} {
    repair_timing -hold -hold_margin 10
  }

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  puts "ECO [llength $changed] new or resized cells"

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
  puts "ECO $rerouted nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/7_3_eco_drc.rpt -droute_end_iter 64 -verbose 1

  set fillers {}
  foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement $fillers
  check_placement -verbose
}

global_connect
write_db $build_dir/7_3_eco.odb
