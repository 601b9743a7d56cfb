source $::env(FLOW_COMMON)/setup.tcl
load_design $build_dir/5_repair.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# CHAIN ENDS
# The engine's chains run between its own scan ports. Each top segment runs
# from a scan input to an engine chain, and the engine chain's output goes
# straight to the top's scan output.
set chain_count [dict get {cls_engine 8 coati_cls 32} $design]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc engine_pin {chain direction} {
  set engine [[ord::get_db_block] findInst u_engine[expr {$chain / 8}]]
  if {$engine eq "NULL"} {
    error "no engine for chain $chain"
  }
  return [$engine findITerm "scan_$direction\[[expr {$chain % 8}]\]"]
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chain_start($chain) [port_location "scan_in\[$chain\]"]
  if {$design eq "cls_engine"} {
    set chain_end($chain) [port_location "scan_out\[$chain\]"]
  } else {
    set chain_end($chain) [[engine_pin $chain in] getAvgXY]
    set chain_end($chain) [lrange $chain_end($chain) 1 2]
  }
}

# SCAN FLOPS AND CLOCK BRANCHES
# A branch is named by the first driver above the clock pin that is not a
# buffer, which is a port or a clock gate's output. Every branch must come
# down from the clk port through buffers and clock gates alone, since shift
# runs on clk only.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_source {inst} {
  set branch ""
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      set root [expr {[llength $ports] > 0 ? [[lindex $ports 0] getName] : [$net getName]}]
      return [list [expr {$branch eq "" ? $root : $branch}] $root]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      if {$branch eq ""} {
        set branch "[$cell getName]/[[$driver getMTerm] getName]"
      }
      set net [[$cell findITerm CLK] getNet]
    } else {
      return [list "[$cell getName]/[[$driver getMTerm] getName]" "[$cell getName] ($master)"]
    }
  }
  return {undriven undriven}
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![scan_excluded [$inst getName]]} {
    lassign [clock_source $inst] branch root
    if {$root ne "clk"} {
      error "scan flop [$inst getName] is clocked from $root, not from clk"
    }
    set branch_of($inst) $branch
    set where($inst) [lrange [$inst getLocation] 0 1]
    dict lappend branch_members $branch $inst
  }
}
set flop_count [array size branch_of]
if {$flop_count < $chain_count} {
  error "only $flop_count scan flops for $chain_count chains"
}
puts "SCAN $flop_count flops on [dict size $branch_members] clock branches"

# SEGMENTS
# Branches follow each other from south to north, and so do the flops inside
# a branch, so that a segment holds few branches and a compact area. The
# list is then cut into equal segments.
proc centroid {insts} {
  global where
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign $where($inst) x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set branch_order {}
dict for {branch members} $branch_members {
  lappend branch_order [list $branch [lindex [centroid $members] 1]]
  puts "SCAN branch $branch: [llength $members] flops"
}
set ordered {}
foreach entry [lsort -real -index 1 $branch_order] {
  set members {}
  foreach inst [dict get $branch_members [lindex $entry 0]] {
    lappend members [list $inst {*}$where($inst)]
  }
  foreach member [lsort -integer -index 2 [lsort -integer -index 1 $members]] {
    lappend ordered [lindex $member 0]
  }
}

set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set first 0
for {set segment 0} {$segment < $chain_count} {incr segment} {
  set size [expr {$segment < $extra ? $base + 1 : $base}]
  set segment_flops($segment) [lrange $ordered $first [expr {$first + $size - 1}]]
  set segment_center($segment) [centroid $segment_flops($segment)]
  incr first $size
}

# SEGMENTS TO CHAINS
# The engine gives its extra flops to its lowest chains. The top reads the
# engine's chain lengths and gives its own extra flops to the shortest engine
# chains, so that the full chains come out equal within a flop. Inside each
# class the cheapest pairs are taken first.
if {$design eq "coati_cls"} {
  set engine_chains [file join [file dirname $build_dir] cls_engine scan_chains.txt]
  set channel [open $engine_chains]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(\d+)\s+(\d+)\s} $line -> engine_chain chain_length]} {
      set engine_length($engine_chain) $chain_length
    }
  }
  close $channel
  if {[array size engine_length] != 8} {
    error "$engine_chains lists [array size engine_length] engine chains, not 8"
  }
}

set slots {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend slots [list $chain [expr {$design eq "cls_engine" ? $chain : $engine_length([expr {$chain % 8}])}]]
}
set slots [lsort -integer -index 1 [lsort -integer -index 0 $slots]]
set long_slots {}
set short_slots {}
foreach slot $slots {
  if {[llength $long_slots] < $extra} {
    lappend long_slots [lindex $slot 0]
  } else {
    lappend short_slots [lindex $slot 0]
  }
}
set long_segments {}
set short_segments {}
for {set segment 0} {$segment < $chain_count} {incr segment} {
  if {$segment < $extra} {
    lappend long_segments $segment
  } else {
    lappend short_segments $segment
  }
}

foreach {segments chains} [list $long_segments $long_slots $short_segments $short_slots] {
  set pairs {}
  foreach segment $segments {
    foreach chain $chains {
      set cost [expr {[distance $chain_start($chain) $segment_center($segment)] + \
        [distance $segment_center($segment) $chain_end($chain)]}]
      lappend pairs [list $segment $chain $cost]
    }
  }
  foreach pair [lsort -real -index 2 $pairs] {
    lassign $pair segment chain
    if {![info exists chain_segment($chain)] && ![info exists segment_taken($segment)]} {
      set chain_segment($chain) $segment
      set segment_taken($segment) 1
    }
  }
}

# WALK ORDER
# From the chain's start, each branch of the segment is walked to its
# nearest flop in turn, the nearest branch first.
proc walk {insts start} {
  global where
  set order {}
  set here $start
  while {[llength $insts] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach inst $insts {
      set step [distance $here $where($inst)]
      if {$step < $best_distance} {
        set best $index
        set best_distance $step
      }
      incr index
    }
    set inst [lindex $insts $best]
    lappend order $inst
    set here $where($inst)
    set insts [lreplace $insts $best $best]
  }
  return $order
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set groups [dict create]
  foreach inst $segment_flops($chain_segment($chain)) {
    dict lappend groups $branch_of($inst) $inst
  }
  set here $chain_start($chain)
  set chain_order($chain) {}
  while {[dict size $groups] > 0} {
    set nearest ""
    set nearest_distance inf
    dict for {branch members} $groups {
      set step [distance $here [centroid $members]]
      if {$step < $nearest_distance} {
        set nearest $branch
        set nearest_distance $step
      }
    }
    set path [walk [dict get $groups $nearest] $here]
    lappend chain_order($chain) {*}$path
    set here $where([lindex $path end])
    dict unset groups $nearest
  }
}

# LOCKUP LATCHES
# A low-transparent latch on the launching flop's clock holds the data for
# half a cycle, so that a later capture edge on another branch or in an
# engine still takes the old bit.
proc lockup_latch {name launch data} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  [$latch findITerm D] connect $data
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  $latch setLocation {*}[$launch getLocation]
  $latch setPlacementStatus PLACED
  return $output
}

proc driver_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The RTL drives the scan outputs with constants. A port that shares its
# constant with other ports or loads leaves it for a net of its own.
proc scan_output_net {chain} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [port_net "scan_out\[$chain\]"]
  set ties {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal]} {
      continue
    }
    if {![string match TIE* [[$inst getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$inst getName], not by a tie cell"
    }
    lappend ties $inst
  }
  if {[llength [$net getBTerms]] > 1 || [llength [$net getITerms]] > [llength $ties]} {
    $bterm disconnect
    set net [odb::dbNet_create $block scan_out_$chain]
    $bterm connect $net
  } else {
    foreach inst $ties {
      odb::dbInst_destroy $inst
    }
  }
  return $net
}

proc connect_input {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# The top's scan ports get a buffer each, as its other ports have.
proc port_buffer {name input_net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output_net
}

# STITCHING
set latch_names {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous_net [port_net "scan_in\[$chain\]"]
  if {$design eq "coati_cls"} {
    set port_net $previous_net
    set previous_net [port_buffer scan_in_buffer_$chain $previous_net {*}[port_location "scan_in\[$chain\]"]]
    $port_net setDoNotTouch 1
  }
  set previous ""
  set lockups 0
  foreach inst $chain_order($chain) {
    if {$previous ne "" && $branch_of($inst) ne $branch_of($previous)} {
      set name scan_lockup_${chain}_[incr lockups]
      set previous_net [lockup_latch $name $previous $previous_net]
      lappend latch_names $name
    }
    connect_input [$inst findITerm SI] $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block [$inst getName]_qn]
      [$inst findITerm QN] connect $previous_net
    }
    set previous $inst
  }

  if {$design eq "cls_engine"} {
    # The output gets its own buffer beside the pin, as every other output
    # port has.
    set output_net [scan_output_net $chain]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_[regsub {.*_} [[$previous getMaster] getName] {}]]
    set buffer [odb::dbInst_create $block $master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $output_net
    lassign [port_location "scan_out\[$chain\]"] x y
    set core [$block getCoreArea]
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  } else {
    set name scan_lockup_${chain}_[incr lockups]
    connect_input [engine_pin $chain in] [lockup_latch $name $previous $previous_net]
    lappend latch_names $name
    set output_net [scan_output_net $chain]
    set engine_out [engine_pin $chain out]
    set engine_net [odb::dbNet_create $block scan_engine_out_$chain]
    connect_input $engine_out $engine_net
    set buffer_net [port_buffer scan_out_buffer_$chain $engine_net {*}[port_location "scan_out\[$chain\]"]]
    foreach bterm [$output_net getBTerms] {
      $bterm disconnect
      $bterm connect $buffer_net
    }
    $buffer_net setDoNotTouch 1
  }
  set chain_lockups($chain) $lockups
}

# LEFTOVERS
# Tie cells that held the engine inputs, buffers that fed a scan input
# before stitching, and nets left without pins
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set net [[driver_pin $inst] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "SCAN [llength $latch_names] lockup latches, $removed unloaded tie cells and buffers removed"

# CHECKS
# Every scan flop now takes its scan input from its chain, never from its own output.
set self_loops 0
foreach inst [array names branch_of] {
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    incr self_loops
  }
}
if {$self_loops > 0} {
  error "$self_loops scan flops still take their own output"
}

# CHAIN LENGTHS
# A top chain also counts the engine chain behind it. Lockup latches add no
# cycle. The lengths and the order go beside the database for the shift
# simulation and for pattern generation.
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length($chain) [llength $chain_order($chain)]
  if {$design eq "coati_cls"} {
    incr length($chain) $engine_length([expr {$chain % 8}])
  }
  lappend lengths $length($chain)
  puts "SCAN chain $chain: $length($chain) flops, [llength $chain_order($chain)] at this level,\
    $chain_lockups($chain) lockup latches"
}
set mean [expr {[tcl::mathop::+ {*}$lengths] / double($chain_count)}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * max($longest - $mean, $mean - $shortest) / $mean}]
puts [format "SCAN lengths %d to %d, mean %.1f, within %.2f%% of the mean" $shortest $longest $mean $spread]
if {$spread > 5.0} {
  error "chain lengths stray more than 5% from their mean"
}

set channel [open $build_dir/scan_chains.txt w]
puts $channel "# chain length flops lockups"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $channel "$chain $length($chain) [llength $chain_order($chain)] $chain_lockups($chain)"
}
close $channel

set channel [open $build_dir/scan_order.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $channel "chain $chain"
  foreach inst $chain_order($chain) {
    puts $channel "  [$inst getName]"
  }
}
close $channel

# PLACEMENT AND REPAIR
# Setup and hold as in the repair stage, since every scan input now has a
# neighbour's wire on it.
global_connect
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 5_1_scan

global_connect
write_db $build_dir/5_1_scan.odb
