source $::env(FLOW_COMMON)/setup.tcl
load_design $build_dir/$::env(FLOW_CTS_INPUT) placement
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before or after the flops around them. Their clock pins leave the net
# here and join a leaf of the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# TREE
# No non-default rule on the tree: repair after it stops on ODB-0445 with one.
# The dummy loads that balance light branches have no physical cell in the kit.
if {$design eq "coati_cls"} {
  source $::env(PROJECT_DIR)/flow/coati_cls/clock_tree.tcl
} else {
  clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_root_buffer \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load
}

# Leaf buffers of the tree below a root net: those that drive a register or
# a block's clock pin
proc clock_leaf_buffers {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst getFirstOutput] getNet]
      } else {
        set leaf 1
      }
    }
    if {$leaf && $net ne $root} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaves [$iterm getInst]
        }
      }
    }
  }
  return $leaves
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest leaf buffer, so that it is clocked with the
# registers around it. A leaf net itself would bring the pin tens of um of
# wire and twice the leaf's load, which made it 100 ps late.
set sram_buffer_master [[ord::get_db] findMaster $clock_buffer]
set sram_buffer_count 0
foreach {iterm root} $sram_clock_pins {
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set feed $root
  set best_distance -1
  foreach leaf [clock_leaf_buffers $root] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set feed [[$leaf findITerm A] getNet]
      set best_distance $distance
    }
  }

  # The buffer stands just outside the halo, on the pin's side of the macro.
  set macro_box [$inst getBBox]
  set offset [ord::microns_to_dbu 3.0]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $offset - [$sram_buffer_master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $offset}]
  }
  set name [incr sram_buffer_count]
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$name]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts "CTS [$inst getName]/clk on clkbuf_sram_$name, fed from [$feed getName]"
}

# PLACEMENT OF THE TREE
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS AGAINST THE TREE
# The port budgets count from the registers' mean arrival once the tree is
# built, so the constraints are read again with propagated clocks.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1
report_stage 6_cts_tree

# SETUP REPAIR
# Hold follows in a session of the fast corner alone (hold.tcl).
repair_timing -setup -setup_margin 5 -repair_tns 100

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1
report_stage 6_1_cts_setup

global_connect
write_db $build_dir/6_1_cts.odb
