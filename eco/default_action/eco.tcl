source $::env(FLOW_COMMON)/setup.tcl
set eco_dir $::env(ECO_BUILD)
set ::clock_tree_built 1
set ::env(FLOW_SDC) $project_dir/constraints/coati_cls/func.sdc
set flow_corners slow
source $project_dir/eco/default_action/common.tcl
load_design $build_dir/8_final.odb $build_dir/8_final.spef
set block [ord::get_db_block]
set_dont_use $dont_use_cells
remove_fillers

# LOOKUPS
# Registers are found by their RTL names, which synthesis keeps in front of
# a '$' suffix; every other net is reached from a register or a port. The
# database escapes the brackets of a name.
set register_of [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] -> rtl_name]} {
    dict set register_of $rtl_name $inst
  }
}

proc register {name} {
  global register_of
  if {![dict exists $register_of $name]} {
    error "ECO: no register $name in the base"
  }
  return [dict get $register_of $name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "ECO: [$inst getName] drives no net"
}

proc qn {name} {
  return [[[register $name] findITerm QN] getNet]
}

proc loads_of {net master_pattern} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc only {list what} {
  if {[llength $list] != 1} {
    error "ECO: expected one $what, found [llength $list]"
  }
  return [lindex $list 0]
}

# RESETS
# Both resets of release 1.3 pass their synchronizer in functional mode and
# the pin in test mode, through a gate that synthesis merged with the
# test-mode select. The core reset (active high here) is the OR2 behind the
# core synchronizer's AND2, and the slave's reset (active low) the OA21 behind
# the AXI synchronizer's inverter.
set core_and [only [loads_of [qn u_reset_unit.u_core_sync.chain\[1\]] AND2*] "AND2 on the core synchronizer"]
set core_reset [output_net [only [loads_of [output_net $core_and] OR2*] "OR2 after the core synchronizer"]]
set axi_inverter [only [loads_of [qn u_reset_unit.u_axi_sync.chain\[1\]] INV*] "inverter on the AXI synchronizer"]
set axi_run [output_net [only [loads_of [output_net $axi_inverter] OA21*] "OA21 after the AXI synchronizer"]]
puts "ECO core reset [$core_reset getName], slave reset [$axi_run getName]"

# NEW CELLS
# Cells and nets of the change carry the prefix eco_; the registers take the
# names that synthesis gave them in the patched netlist.
set added {}
set changed_nets {}

proc new_net {name} {
  global block changed_nets
  set net [odb::dbNet_create $block $name]
  lappend changed_nets $net
  return $net
}

proc touch {net} {
  global changed_nets
  if {[lsearch -exact $changed_nets $net] < 0} {
    lappend changed_nets $net
  }
}

# TAPS
# A base net that feeds new gates gains a single pin: a buffer beside its
# driver, whose own net carries the new loads. Long new loads on the base
# net itself broke the slew limit (0.58 ns at SS on the write data), and the
# repair must leave base nets alone.
set tap_of [dict create]
set direct [dict create]
set anchored [dict create]
proc tap {net} {
  global block added tap_of direct anchored
  if {[string match eco_* [$net getName]] || [dict exists $direct $net]} {
    return $net
  }
  if {![dict exists $tap_of $net]} {
    set index [dict size $tap_of]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco_tap_$index]
    lappend added $buffer
    [$buffer findITerm A] connect $net
    touch $net
    set output [new_net eco_tap_${index}_y]
    [$buffer findITerm Y] connect $output
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set anchored $buffer [lrange [[$iterm getInst] getLocation] 0 1]
      }
    }
    dict set tap_of $net $output
  }
  return [dict get $tap_of $net]
}

# gate MASTER NAME {PIN NET ...}: the output pin gets a new net of the cell's name.
proc gate {master name connections} {
  global block added
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "ECO: cannot create $name ($master)"
  }
  lappend added $cell
  foreach {pin net} $connections {
    set net [tap $net]
    [$cell findITerm $pin] connect $net
    touch $net
  }
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
      $iterm connect [new_net ${name}_y]
    }
  }
  return [output_net $cell]
}

# Puts a new gate's output in front of a register's D input and returns the old D net.
proc split_d {inst} {
  global direct
  set pin [$inst findITerm D]
  set old [$pin getNet]
  $pin disconnect
  touch $old
  dict set direct $old 1
  return [list $pin $old]
}

# A gate in front of a register's D input is placed at that register, so the
# base's path to the register keeps its wire.
proc anchor {net register} {
  global anchored
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set anchored [$iterm getInst] [lrange [$register getLocation] 0 1]
    }
  }
  return $net
}

# ADDRESS DECODE
# 0x024 and 0x028 from the QN outputs of the slave's address registers. A write
# executes only with access_write at 1, so writes decode write_addr and reads
# read_addr.
foreach {side source} {write write_addr read read_addr} {
  for {set bit 0} {$bit < 12} {incr bit} {
    set address_n($bit) [qn u_axi_slave.$source\[$bit\]]
  }
  set upper_zero [gate AND5x1_ASAP7_75t_R eco_${side}_upper_zero \
    [list A $address_n(11) B $address_n(10) C $address_n(9) D $address_n(8) E $address_n(7)]]
  set lower_zero [gate AND4x1_ASAP7_75t_R eco_${side}_lower_zero \
    [list A $address_n(6) B $address_n(4) C $address_n(1) D $address_n(0)]]
  set bits_5_2 [gate NOR2x1_ASAP7_75t_R eco_${side}_bits_5_2 [list A $address_n(5) B $address_n(2)]]
  set bits_5_3 [gate NOR2x1_ASAP7_75t_R eco_${side}_bits_5_3 [list A $address_n(5) B $address_n(3)]]
  set decode($side,lo) [gate AND4x1_ASAP7_75t_R eco_${side}_default_lo \
    [list A $upper_zero B $lower_zero C $address_n(3) D $bits_5_2]]
  set decode($side,hi) [gate AND4x1_ASAP7_75t_R eco_${side}_default_hi \
    [list A $upper_zero B $lower_zero C $address_n(2) D $bits_5_3]]
  set decode($side,any) [gate OR2x2_ASAP7_75t_R eco_${side}_default_any \
    [list A $decode($side,lo) B $decode($side,hi)]]
}

# WRITE ENABLES
# A write loads at the clk edge that executes it (axi_edge) with the core out
# of reset and all four byte strobes set.
set valid_n [qn u_axi_slave.access_valid]
set write_n [qn u_axi_slave.access_write]
set strobe_bad [gate OR4x1_ASAP7_75t_R eco_strobe_bad [list \
  A [qn u_axi_slave.access_strb\[0\]] B [qn u_axi_slave.access_strb\[1\]] \
  C [qn u_axi_slave.access_strb\[2\]] D [qn u_axi_slave.access_strb\[3\]]]]
set core_ok [gate INVx1_ASAP7_75t_R eco_core_ok [list A $core_reset]]
set write_ok [gate NOR3x1_ASAP7_75t_R eco_write_ok [list A $valid_n B $write_n C $strobe_bad]]
set write_edge [gate NOR2x1_ASAP7_75t_R eco_write_edge [list A $core_reset B [qn u_clock_unit.axi_edge]]]
set write_go [gate AND2x2_ASAP7_75t_R eco_write_go [list A $write_ok B $write_edge]]
foreach half {lo hi} {
  set load($half) [gate AND2x2_ASAP7_75t_R eco_load_$half [list A $write_go B $decode(write,$half)]]
  set load_n($half) [gate INVx1_ASAP7_75t_R eco_load_n_$half [list A $load($half)]]
  set keep_n($half) [gate OR2x2_ASAP7_75t_R eco_keep_n_$half [list A $core_reset B $load($half)]]
}

# READ ENABLES
# The readback ORs into axi_rdata, which the slave's own reset clears, so it
# needs that reset as well as the core's.
set read_live [gate NOR2x1_ASAP7_75t_R eco_read_live [list A $valid_n B $core_reset]]
set read_go [gate AND3x1_ASAP7_75t_R eco_read_go [list A $read_live B $write_n C $axi_run]]
foreach half {lo hi} {
  set read_select($half) [gate AND2x2_ASAP7_75t_R eco_read_$half [list A $read_go B $decode(read,$half)]]
}

# REGISTER NAMES
# The patched netlist names each new register; the ECO gives its flop the same name.
set channel [open $::env(ECO_SYNTH_NETLIST)]
set synth_text [read $channel]
close $channel
proc synth_name {rtl_name} {
  global synth_text
  set found {}
  set start 0
  while {[set at [string first "\\$rtl_name\$_" $synth_text $start]] >= 0} {
    set end [expr {[string wordend $synth_text [expr {$at + [string length $rtl_name] + 3}]] - 1}]
    lappend found [string range $synth_text [expr {$at + 1}] $end]
    set start [expr {$end + 1}]
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    error "ECO: the patched netlist has [llength $found] registers named $rtl_name"
  }
  return [odb_name [lindex $found 0]]
}

proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# DEFAULT WORD REGISTERS
# D = load & data | keep & Q, as OAI22 on inverted inputs: data and Q come
# from QN outputs, load and keep as their complements. Reset clears keep and
# load, so D is 0.
set flops {}
proc word_register {rtl_name half data_n} {
  global block added flops load_n keep_n
  set name [synth_name $rtl_name]
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] $name]
  lappend added $flop
  lappend flops $flop
  set stem eco_[string map {. _ [ _ ] {}} $rtl_name]
  set q_n [new_net ${stem}_qn]
  [$flop findITerm QN] connect $q_n
  set next [gate OAI22x1_ASAP7_75t_R ${stem}_next [list A1 $load_n($half) A2 $data_n B1 $keep_n($half) B2 $q_n]]
  [$flop findITerm D] connect $next
  set value [gate INVx1_ASAP7_75t_R ${stem}_value [list A $q_n]]
  set ::own_gates($flop) [list [$block findInst ${stem}_next] [$block findInst ${stem}_value]]
  return [list $flop $q_n $value]
}

for {set bit 0} {$bit < 32} {incr bit} {
  lassign [word_register u_register_file.default_low\[$bit\] lo [qn u_axi_slave.access_wdata\[$bit\]]] \
    low_flop($bit) low_n($bit) low($bit)
}
for {set bit 0} {$bit < 64} {incr bit} {
  set data_n [expr {$bit < 32 ? $low_n($bit) : [qn u_axi_slave.access_wdata\[[expr {$bit - 32}]\]]}]
  lassign [word_register u_register_file.default_action\[$bit\] hi $data_n] \
    action_flop($bit) action_n($bit) action($bit)
}

# MISS TERMS
# A result register loads valid & hit & bank data | !valid & Q, so a miss
# loads 0. The default word is ORed in for valid & !hit.
for {set engine 0} {$engine < 4} {incr engine} {
  set hit [gate INVx1_ASAP7_75t_R eco_hit_$engine [list A [qn u_action_table.read_hit\[$engine\]]]]
  set miss($engine) [gate NOR2x1_ASAP7_75t_R eco_miss_$engine [list A [qn u_action_table.read_valid\[$engine\]] B $hit]]
  for {set bit 0} {$bit < 64} {incr bit} {
    set index [expr {64 * $engine + $bit}]
    set result [register u_result_egress.res_action\[$index\]]
    lassign [split_d $result] pin old
    $pin connect [anchor [gate AO21x1_ASAP7_75t_R eco_miss_action_$index [list A1 $miss($engine) A2 $action($bit) B $old]] $result]
  }
}

# READBACK
for {set bit 0} {$bit < 32} {incr bit} {
  set read_data [register u_axi_slave.axi_rdata\[$bit\]]
  lassign [split_d $read_data] pin old
  $pin connect [anchor [gate AO221x1_ASAP7_75t_R eco_read_data_$bit [list \
    A1 $read_select(lo) A2 $low($bit) B1 $read_select(hi) B2 $action([expr {$bit + 32}]) C $old]] $read_data]
}

# RESPONSES
# The two addresses were unmapped, so release 1.3 answers SLVERR there. A
# mapped access clears the error bit unless the core is in reset or a write
# has a bad strobe.
set write_clear_n [gate NAND3x1_ASAP7_75t_R eco_write_mapped_n [list A $write_ok B $core_ok C $decode(write,any)]]
set response [register u_axi_slave.axi_bresp\[1\]]
lassign [split_d $response] pin old
$pin connect [anchor [gate AND2x2_ASAP7_75t_R eco_write_response [list A $old B $write_clear_n]] $response]
set read_clear_n [gate NAND2x1_ASAP7_75t_R eco_read_mapped_n [list A $read_go B $decode(read,any)]]
set response [register u_axi_slave.axi_rresp\[1\]]
lassign [split_d $response] pin old
$pin connect [anchor [gate AND2x2_ASAP7_75t_R eco_read_response [list A $old B $read_clear_n]] $response]
puts "ECO [llength $added] cells added, [llength $flops] registers"

# PLACEMENT TARGETS
# Each new cell starts at the centre of the existing cells that it connects,
# then moves to the centre of all its neighbours a few times, so chains of new
# gates spread between their ends. Nets of more than 16 pins pull only
# through their driver.
proc location {inst} {
  return [lrange [$inst getLocation] 0 1]
}

set new_cell [dict create]
foreach cell $added {
  dict set new_cell $cell 1
}

proc neighbours {cell} {
  set found {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins [$net getITerms]
    foreach other $pins {
      if {[llength $pins] > 16 && ![$other isOutputSignal] && [$iterm isOutputSignal] == 0} {
        continue
      }
      set inst [$other getInst]
      if {$inst ne $cell} {
        lappend found $inst
      }
    }
  }
  return $found
}

proc centre {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

foreach cell $added {
  if {[dict exists $anchored $cell]} {
    set target($cell) [dict get $anchored $cell]
    continue
  }
  set points {}
  foreach other [neighbours $cell] {
    if {![dict exists $new_cell $other]} {
      lappend points [location $other]
    }
  }
  set target($cell) [expr {[llength $points] ? [centre $points] : {0 0}}]
}

proc relax {cells rounds} {
  global target new_cell anchored
  for {set round 0} {$round < $rounds} {incr round} {
    foreach cell $cells {
      if {[dict exists $anchored $cell]} {
        continue
      }
      set points {}
      foreach other [neighbours $cell] {
        lappend points [expr {[dict exists $new_cell $other] ? $target($other) : [location $other]}]
      }
      if {[llength $points]} {
        set target($cell) [centre $points]
      }
    }
  }
}
relax $added 8

# CLOCK
# The register file runs on the ungated clk branch. A leaf net belongs to it
# when buffers alone lead from it up to the clk port. Each new flop takes
# the leaf of the nearest such sink, at most four new flops a leaf, and is
# placed beside that sink.
proc free_leaf {net} {
  global free_net
  if {[info exists free_net($net)]} {
    return $free_net($net)
  }
  set result 0
  if {[llength [$net getBTerms]] > 0} {
    set result [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[regexp {^BUF} [[$driver getMaster] getName]]} {
          set result [free_leaf [[$driver findITerm A] getNet]]
        }
      }
    }
  }
  set free_net($net) $result
  return $result
}

set free_sinks {}
set scan_sinks {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cell $inst] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lappend scan_sinks $inst
  set clock_net [[$inst findITerm CLK] getNet]
  if {[free_leaf $clock_net]} {
    lappend free_sinks $inst
  }
}
puts "ECO [llength $free_sinks] flops on the ungated branch"

proc nearest {inst candidates} {
  global target
  lassign $target($inst) x y
  set best ""
  set best_distance 1e18
  foreach candidate $candidates {
    lassign [location $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# The held half starts at the register file's root register of its bit,
# which takes the same write data with no hold buffer, and the applied word at
# the centre of the four result registers of its bit.
for {set bit 0} {$bit < 32} {incr bit} {
  set target($low_flop($bit)) [location [register u_register_file.root\[$bit\]]]
}
for {set bit 0} {$bit < 64} {incr bit} {
  set points {}
  for {set engine 0} {$engine < 4} {incr engine} {
    lappend points [location [register u_result_egress.res_action\[[expr {64 * $engine + $bit}]\]]]
  }
  set target($action_flop($bit)) [centre $points]
}

set leaf_load [dict create]
set clock_distances {}
foreach flop $flops {
  set candidates {}
  foreach sink $free_sinks {
    set net [[$sink findITerm CLK] getNet]
    if {![dict exists $leaf_load $net] || [dict get $leaf_load $net] < 4} {
      lappend candidates $sink
    }
  }
  lassign [nearest $flop $candidates] sink distance
  set net [[$sink findITerm CLK] getNet]
  dict incr leaf_load $net
  [$flop findITerm CLK] connect $net
  touch $net
  lappend clock_distances [expr {$distance / 1000.0}]
  lassign [location $sink] sink_x sink_y
  set target($flop) [list $sink_x [expr {$sink_y + 270}]]
}
set clock_distances [lsort -real $clock_distances]
puts [format "ECO clock: %d leaf nets take new flops; target to sink %.1f um median, %.1f um worst" \
  [dict size $leaf_load] [lindex $clock_distances [expr {[llength $clock_distances] / 2}]] [lindex $clock_distances end]]

# The flops now stay, with their OAI22 and inverter beside them, and the
# other gates settle around them.
foreach flop $flops {
  foreach cell $own_gates($flop) {
    dict set anchored $cell $target($flop)
    set target($cell) $target($flop)
  }
}
set gates {}
foreach cell $added {
  if {[lsearch -exact $flops $cell] < 0} {
    lappend gates $cell
  }
}
relax $gates 8

# SCAN
# The new flops form eight segments of twelve, each inserted into its own
# chain between two flops of the ungated branch, so no chain changes branch
# there and no lockup latch is needed. That keeps the chains within 3% of
# their mean (392 and 404 flops). The scan enable comes from the nearest scan
# flop's enable net.
set chain_file $build_dir/scan_chains.chains
set channel [open $chain_file]
set chain -1
set previous ""
set hosts {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    set previous ""
    continue
  }
  if {![regexp {^\s+(\d+|-)\s+(\S+)\s+(\S+)\s+(\S+)\s} $line -> position kind name clock]} {
    continue
  }
  set element [list $kind $name $clock]
  if {$previous ne "" && [lindex $previous 0] eq "flop" && $kind eq "flop" &&
      [lindex $previous 2] eq "clk" && $clock eq "clk" &&
      ![string match */* [lindex $previous 1]] && ![string match */* $name]} {
    set host [$block findInst [odb_name [lindex $previous 1]]]
    set next [$block findInst [odb_name $name]]
    if {$host eq "NULL" || $next eq "NULL"} {
      error "ECO: chain $chain names [lindex $previous 1] or $name, which the base lacks"
    }
    lappend hosts [list $chain $host $next]
  }
  set previous $element
}
close $channel
if {$chain != 31} {
  error "ECO: $chain_file describes [expr {$chain + 1}] chains, not 32"
}

set ordered {}
foreach flop $flops {
  lappend ordered [list $flop {*}$target($flop)]
}
set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]
set used_chains [dict create]
for {set segment 0} {$segment < 8} {incr segment} {
  set members {}
  foreach entry [lrange $ordered [expr {12 * $segment}] [expr {12 * $segment + 11}]] {
    lappend members [lindex $entry 0]
  }
  set points {}
  foreach flop $members {
    lappend points $target($flop)
  }
  lassign [centre $points] x y
  set best ""
  set best_distance 1e18
  foreach host $hosts {
    lassign $host chain inst next
    if {[dict exists $used_chains $chain]} {
      continue
    }
    lassign [location $inst] hx hy
    set distance [expr {abs($hx - $x) + abs($hy - $y)}]
    if {$distance < $best_distance} {
      set best $host
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no chain left for scan segment $segment"
  }
  lassign $best chain inst next
  dict set used_chains $chain 1

  # Nearest neighbour from the host
  set here [location $inst]
  set walk {}
  while {[llength $members]} {
    set pick 0
    set pick_distance 1e18
    for {set index 0} {$index < [llength $members]} {incr index} {
      lassign $target([lindex $members $index]) fx fy
      set distance [expr {abs($fx - [lindex $here 0]) + abs($fy - [lindex $here 1])}]
      if {$distance < $pick_distance} {
        set pick $index
        set pick_distance $distance
      }
    }
    set flop [lindex $members $pick]
    lappend walk $flop
    set here $target($flop)
    set members [lreplace $members $pick $pick]
  }

  set scan_pin [$next findITerm SI]
  set scan_net [$scan_pin getNet]
  touch $scan_net
  foreach flop $walk {
    [$flop findITerm SI] connect $scan_net
    set scan_net [[$flop findITerm QN] getNet]
    lassign [nearest $flop $scan_sinks] neighbour -
    set enable [[$neighbour findITerm SE] getNet]
    [$flop findITerm SE] connect $enable
    touch $enable
  }
  $scan_pin disconnect
  $scan_pin connect $scan_net
  puts [format "ECO scan: segment %d of %d flops in chain %d after %s, %.1f um from its centre" \
    $segment [llength $walk] $chain [$inst getName] [expr {$best_distance / 1000.0}]]
}

# LEGALIZATION
# Fill gives way to the new cells. Every existing cell is locked, so only
# new cells move, and fill is inserted again after routing.
set core [$block getCoreArea]
foreach cell $added {
  lassign $target($cell) x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$cell getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$cell getMaster] getHeight])}]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

legalize
set moved {}
foreach cell $added {
  lassign $target($cell) x y
  lassign [location $cell] lx ly
  lappend moved [expr {(abs($lx - $x) + abs($ly - $y)) / 1000.0}]
}
set moved [lsort -real $moved]
puts [format "ECO legalization: new cells within %.1f um of their targets (median %.1f um)" \
  [lindex $moved end] [lindex $moved [expr {[llength $moved] / 2}]]]

# ELECTRICAL AND SETUP REPAIR
# At SS in functional mode, on the new nets only. The new nets are estimated
# from placement here, and seven of them came out up to 6% over the slew limit
# once routed with a 5% margin, so the margin is 20%.
estimate_with_base $build_dir/8_final.spef
report_worst_slack -max -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap}
repair_scope {
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 5 -skip_gate_cloning
}
legalize
report_worst_slack -max -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap}

file mkdir $eco_dir
save_state
write_db $eco_dir/eco_1_edit.odb
puts "ECO edit: [dict size $new_cell] cells added, [llength $changed_nets] nets to route"
