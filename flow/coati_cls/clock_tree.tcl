# Clock tree of the top. Every branch below the root (each clock gate and the
# ungated flops) gets a tree of its own, and the root then delays each branch
# so that the top's flops and the engines' flops arrive together. The tree
# builder's own balancing stacks the gated branches on the engines' insertion
# delay, which put the top's flops 250 to 600 ps after the engines' pins.
set block [ord::get_db_block]
set db [ord::get_db]

proc new_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# PORT BUFFERS
# Each clock port drives one buffer beside its pin, and the buffer drives the
# rest of the port's net. Without them the tree builder's wire repair put
# tck's first buffer 57 um from its pin, and clk reached the root buffer at
# the middle of the die over 112 um of port net.
set core [$block getCoreArea]
foreach port {clk tck} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set buffered_net [new_buffer clkbuf_port_$port $clock_root_buffer $x $y $port_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  set port_buffer_net($port) $buffered_net
  set port_buffer_location($port) [list $x $y]
}

# ROOT SPLIT
set root_net $port_buffer_net(clk)
set branch_drivers {}
set free_sinks {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend branch_drivers $iterm
  } else {
    lappend free_sinks $iterm
  }
}

set sum_x 0
set sum_y 0
foreach iterm $branch_drivers {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set trunk_x [expr {$sum_x / [llength $branch_drivers]}]
set trunk_y [expr {$sum_y / [llength $branch_drivers]}]

# The ungated flops hang on a buffer of their own beside the clock gates.
set free_net [new_buffer clkbuf_free $clock_buffer $trunk_x $trunk_y $root_net]
foreach iterm $free_sinks {
  $iterm disconnect
  $iterm connect $free_net
}
set free_driver [[$block findInst clkbuf_free] findITerm A]
lappend branch_drivers $free_driver

# The port drives one root buffer at the trunk.
set trunk_net [odb::dbNet_create $block clk_trunk]
$trunk_net setSigType CLOCK
foreach iterm $branch_drivers {
  $iterm disconnect
  $iterm connect $trunk_net
}
set root_buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clkbuf_root]
$root_buffer setLocation $trunk_x $trunk_y
$root_buffer setPlacementStatus PLACED
[$root_buffer findITerm A] connect $root_net
[$root_buffer findITerm Y] connect $trunk_net

# RESULT EGRESS
# The result registers share the action gate with the action table, 100 um
# to the south of them. In one tree the level-1 net of the action branch
# reached both, and its wire made the result registers 60 ps later than the
# action table at both corners, which broke the clk port skew at FF. They get
# a tree of their own behind a buffer beside the gate, balanced as a branch
# of its own.
set egress_sinks {}
set action_gate ""
foreach inst [$block getInsts] {
  if {![string match u_result_egress.* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      if {$action_gate ne "" && $action_gate ne [$driver getInst]} {
        error "result registers behind more than one clock gate"
      }
      lappend egress_sinks $iterm
      set action_gate [$driver getInst]
    }
  }
}
if {$action_gate eq ""} {
  error "no result registers behind a clock gate"
}
# The buffer waits on the trunk while the trees are built and joins the gate
# after them. On the gate's net the tree builder took it for a macro and put
# it behind two buffers of a tree of its own.
lassign [$action_gate getLocation] x y
set egress_net [new_buffer clkbuf_egress $clock_root_buffer $x $y $trunk_net]
foreach iterm $egress_sinks {
  $iterm disconnect
  $iterm connect $egress_net
}
lappend branch_drivers [[$block findInst clkbuf_egress] findITerm A]
puts "CTS [llength $egress_sinks] result registers on clkbuf_egress behind [$action_gate getName]"

# BRANCH TREES
set branch_nets [list $free_net $egress_net]
foreach iterm $branch_drivers {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend branch_nets [[$inst findITerm GCLK] getNet]
  }
}
lappend branch_nets $port_buffer_net(tck)
# Escaped names of nets inside generate blocks are not found by the tree
# builder, so every branch net takes a plain name.
set tree_nets {}
foreach net $branch_nets {
  if {[string first "\\" [$net getName]] >= 0} {
    $net rename clk_branch_[llength $tree_nets]
  }
  lappend tree_nets [$net getName]
}
puts "CTS branch trees on [join $tree_nets {, }]"
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffer -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# The tree builder moves the driver of a tree's net towards its sinks, and it
# took the tck port buffer 51 um from its pin. It returns beside the pin.
lassign $port_buffer_location(tck) x y
[$block findInst clkbuf_port_tck] setLocation $x $y

# FAR SINKS
# A register far from its leaf buffer takes a buffer of its own beside it,
# fed from the net that feeds its leaf buffer, so that it stays at the
# leaf's depth. The TDO flop at the west edge hung 95 um from its leaf, with
# a clock slew of 112 ps at TT against the 60 ps limit; a buffer below the
# leaf made four registers the latest sinks of the die by 50 ps.
set far_limit [ord::microns_to_dbu 40]
set far_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set leaf [$driver getInst]
  set leaf_input [$leaf findITerm A]
  if {![string match BUF* [[$leaf getMaster] getName]] || $leaf_input eq "NULL"} {
    continue
  }
  lassign [$leaf getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [regexp {^(BUF|INV|ICG|fakeram|cls_engine)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      set local_net [new_buffer clkbuf_far_[incr far_count] $clock_buffer $x $y [$leaf_input getNet]]
      $iterm disconnect
      $iterm connect $local_net
    }
  }
}
puts "CTS $far_count far registers on buffers of their own"

# EMPTY LEAVES
# A leaf whose registers all took buffers of their own drives nothing, and
# its net has no wire for extraction. It goes with its net.
set empty_count 0
while {1} {
  set empty {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set loaded 1
      }
    }
    if {!$loaded} {
      lappend empty [$driver getInst] $net
    }
  }
  if {[llength $empty] == 0} {
    break
  }
  foreach {inst net} $empty {
    puts "CTS [$inst getName] removed, no load on [$net getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr empty_count
  }
}
puts "CTS $empty_count clock buffers without a load removed"

# GATE OUTPUTS
# The tree builder puts a branch's first buffer among the branch's sinks, so
# each ICGx1 drove that wire itself: the action gate's output had 58 ps of slew
# at FF on 8.7 fF, and once routed the action branch came out 45 ps later than
# the branches' middle while the placement estimate had it within 10 ps. A
# clock buffer beside each gate of the top's own logic drives the branch
# instead, so the weak gate sees only its neighbour. The engines' gates get
# theirs below.
set gate_buffer_count 0
foreach iterm $branch_drivers {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [$gate findITerm GCLK]
  set branch_net [$output getNet]
  set engine_branch 0
  foreach load [$branch_net getITerms] {
    if {[[[$load getInst] getMaster] getName] eq "cls_engine"} {
      set engine_branch 1
    }
  }
  if {$engine_branch} {
    continue
  }
  lassign [$gate getLocation] x y
  set name clkbuf_gate_[incr gate_buffer_count]
  set buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set gate_net [odb::dbNet_create $block ${name}_net]
  $gate_net setSigType CLOCK
  $output disconnect
  $output connect $gate_net
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $branch_net

  # The result egress tree and the rest of the action branch hang side by
  # side on the gate's buffer, each with its own delay in front. The tree
  # builder had moved the egress buffer to its sinks, which left the gate to
  # drive 71 um of wire, so it returns beside the gate. On the
  # gate's own output, with two large buffers, a delay buffer in front of
  # either made both branches earlier.
  if {$gate eq $action_gate} {
    set egress_buffer [$block findInst clkbuf_egress]
    $egress_buffer setLocation $x $y
    set egress_input [$egress_buffer findITerm A]
    foreach load [$branch_net getITerms] {
      if {[$load isInputSignal]} {
        lappend branch_drivers $load
        puts "CTS clkbuf_egress and [[$load getInst] getName] side by side on $name"
      }
    }
    $egress_input disconnect
    $egress_input connect $branch_net
  }
}
puts "CTS $gate_buffer_count gate outputs on buffers beside their gates"

# ENGINE CLOCK PINS
# An ICGx1 drove each engine's clock pin directly, with 215 ps of slew at SS.
# The engine's views are written for a sharp edge at the pin, and flat timing
# then put the engine's flops 40 to 60 ps away from where the top's tree had
# balanced them. A clock buffer beside each gate drives the pin instead. The
# south engines' gates stand beside their pins and the north engines' 52 um
# away, which gives the pins 14 to 17 ps and 39 to 44 ps at SS. A buffer
# beside each pin instead (trial-1.3) left the ICGx1 driving the wire and
# made the engines' branches the latest by 40 to 60 ps, which took 53 delay
# buffers in front of the other branches against 27.
set engine_buffer_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cls_engine"} {
    continue
  }
  set pin [$inst findITerm clk]
  set gate_net [$pin getNet]
  set gate [net_driver $gate_net]
  if {$gate eq "NULL"} {
    error "no driver on the clock pin of [$inst getName]"
  }
  lassign [[$gate getInst] getLocation] x y
  set pin_net [new_buffer clkbuf_engine_[incr engine_buffer_count] $clock_root_buffer $x $y $gate_net]
  $pin disconnect
  $pin connect $pin_net
}
puts "CTS $engine_buffer_count engine clock pins on buffers beside their gates"

# BRANCH DELAYS
# An engine's flops lie between the slow view's two clock-tree path arcs
# behind its clock pin.
set engine_view [open [macro_liberty cls_engine slow]]
set engine_lib [read $engine_view]
close $engine_view
if {![regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $engine_lib -> engine_min]
    || ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $engine_lib -> engine_max]} {
  error "no clock-tree path arcs in the engine's slow view"
}
set engine_insertion [expr {($engine_min + $engine_max) / 2.0}]
puts "CTS engine insertion [format %.1f $engine_insertion] ps (min [format %.1f $engine_min], max [format %.1f $engine_max])"

proc branch_of {iterm} {
  global branch_drivers
  while {1} {
    set net [$iterm getNet]
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    if {[lsearch -exact $branch_drivers $input] >= 0} {
      return [$inst getName]
    }
    set iterm $input
  }
}

# Each branch is placed by the middle of its sinks' late arrivals at the slow
# corner, which is what the skew limit binds: flat timing measures the spread
# of the late arrivals at SS. The session holds both corners, and a pin's
# arrival_min is the fast corner's early arrival, so an average of the two
# mixed corners: the branches were balanced on about three quarters of the
# top's SS delay but on the whole of the engines' SS insertion (from the slow
# view), and the top's branches came out 60 to 110 ps after the engines'
# flops at SS. The slow view's clock-tree arcs are the earliest and latest
# sink without the derate, measured with a 50 ps edge at the engine's clock
# pin. Release 1.1's tree, which flat timing passed at 91.6 ps with the
# engines' flops the earliest sinks, was balanced on a view measured with an
# ideal edge, whose min arc was nominal and max arc derated, and it spanned an
# engine from the min arc x 1.05 / 0.95 to the max arc. The loop keeps that
# balance: it takes the edge's share back off the arcs. Against an ideal edge
# that share was 12.3 ps at the min arc and 11.9 ps at the max arc with a
# 50 ps edge (the engine of closure-signoff-2 measured both ways). The views
# are now measured with a 30 ps edge, which takes 3.8 ps off the min arc and
# 3.7 ps off the max arc (nominal, on an engine with its port buffers beside
# the pins), so 8.5 and 8.2 ps remain. Spanning the engines by their true
# late arrivals would clock their flops about 9 ps earlier, against the
# latest top branch.
set engine_edge_min 8.5
set engine_edge_max 8.2
proc branch_arrivals {} {
  global engine_min engine_max engine_edge_min engine_edge_max
  estimate_parasitics -placement
  set engine_first [expr {($engine_min - $engine_edge_min) * 1.05 / 0.95}]
  set engine_last [expr {($engine_max - $engine_edge_max) * 1.05}]
  set ranges [dict create]
  foreach pin [all_registers -clock_pins -clock [get_clocks {clk clk_axi}]] {
    set iterm [sta::sta_to_db_pin $pin]
    set branch [branch_of $iterm]
    if {$branch eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string match cls_engine* [[[$iterm getInst] getMaster] getName]]} {
      set first [expr {$arrival + $engine_first}]
      set last [expr {$arrival + $engine_last}]
    } else {
      set first $arrival
      set last $arrival
    }
    if {[dict exists $ranges $branch]} {
      lassign [dict get $ranges $branch] low high
      set first [expr {min($first, $low)}]
      set last [expr {max($last, $high)}]
    }
    dict set ranges $branch [list $first $last]
  }
  set middles [dict create]
  dict for {branch range} $ranges {
    lassign $range low high
    dict set middles $branch [expr {($low + $high) / 2.0}]
  }
  return $middles
}

# The loop estimates the tree's wires at M6. Against the routed top at
# 3f1c68f, eight of the ten branches' middles read within 13 ps with M6 and
# 8 to 30 ps late with M5, the flow's layer for clock wires; the routed tree
# runs on M4 to M7. The two others hung on a gate that drove its branch's wire
# directly, which the gate buffers above remove. M5 returns after the loop.
set_wire_rc -clock -layer M6
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
set delay_master BUFx2_ASAP7_75t_L
set delay_count 0
# The delay buffers of a round stand on their branch's gate until legalized;
# legalizing before each measurement counts the wire that the move adds (up to
# 20 ps on the action branch when legalized only after the loop).
set_placement_padding -global -left 0 -right 0
# A delay buffer adds 18 to 22 ps on most branches and 33 ps on the action
# branch. The first round counts 25 ps a buffer, later rounds each branch's
# own step from its last round, and the count is rounded down, so that a
# branch comes up to the target from below: a buffer too many cannot be taken
# back.
set steps [dict create]
set previous [dict create]
for {set round 1} {$round <= 6} {incr round} {
  if {$round > 1} {
    detailed_placement
  }
  set middles [branch_arrivals]
  # The target is the latest branch of the first round. Chasing the latest
  # branch of each round raised every branch by one buffer a round, since
  # rounding leaves some branch a few ps over the others.
  if {$round == 1} {
    set target 0.0
    dict for {branch middle} $middles {
      set target [expr {max($target, $middle)}]
    }
  }
  set added 0
  dict for {branch middle} $middles {
    if {![dict exists $steps $branch]} {
      dict set steps $branch 25.0
    }
    if {[dict exists $previous $branch]} {
      lassign [dict get $previous $branch] last_middle last_count
      dict set steps $branch [expr {max(8.0, ($middle - $last_middle) / $last_count)}]
      dict unset previous $branch
    }
    set step [dict get $steps $branch]
    set count [expr {max(0, int(floor(($target - $middle) / $step)))}]
    puts [format "CTS round %d branch %-40s middle %6.1f ps, step %4.1f ps, %d delay buffers" $round $branch $middle $step $count]
    if {$count == 0} {
      continue
    }
    dict set previous $branch [list $middle $count]
    set inst [$block findInst $branch]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    lassign [$inst getLocation] x y
    set net [$input getNet]
    for {set index 0} {$index < $count} {incr index} {
      set net [new_buffer clkdly_[incr delay_count] $delay_master $x $y $net]
    }
    $input disconnect
    $input connect $net
    incr added $count
  }
  if {$added == 0} {
    break
  }
}
set_wire_rc -clock -layer M5
puts "CTS $delay_count delay buffers in front of the branches"
