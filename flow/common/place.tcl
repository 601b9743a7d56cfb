source $::env(FLOW_COMMON)/setup.tcl
load_design $build_dir/3_pdn.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# SCAN FLOPS
# Every plain flop becomes its scan twin of the same drive (DFFHQNxN to
# SDFHxN, both with QN alone). Scan enables go to the scan_en port. Until
# the chains are stitched in placement order, each scan input takes its own
# flop's output, which loads QN as a chain neighbour will.
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable_net
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(SL|L|R)$} $name -> drive flavour]} {
    continue
  }
  if {[scan_excluded [$inst getName]]} {
    continue
  }
  set pins {}
  foreach term {D CLK QN} {
    lappend pins $term [[$inst findITerm $term] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] $inst_name]
  foreach {term net} $pins {
    [$scan_inst findITerm $term] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  set output [[$scan_inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${inst_name}_qn]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  incr swapped
}
puts "SCAN swapped $swapped flops"
global_connect

# TIE CELLS
# One tie cell a load, renamed so that no tie cell carries the name of the
# register it feeds and no register pattern in the constraints can match it.
repair_tie_fanout -separation 2 [tie_cell_port low]
repair_tie_fanout -separation 2 [tie_cell_port high]
set tie_count 0
foreach inst [$block getInsts] {
  if {[string match TIE*_ASAP7_75t_* [[$inst getMaster] getName]]} {
    $inst rename tie_[incr tie_count]
  }
}

# GLOBAL PLACEMENT
remove_buffers
buffer_ports -inputs -outputs

# buffer_ports skips inputs under case analysis (the test pins, bist_mode),
# which sign-off wants buffered like every other switching port.
set case_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk tck}} {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {!$buffered} {
    incr case_count
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
      -buffer_name input_case_$case_count -net_name input_case_${case_count}_net
  }
}
puts "PLACE $case_count inputs under case analysis buffered"
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1
source $::env(FLOW_COMMON)/spares.tcl
estimate_parasitics -placement
report_stage 4_global_place

# PORT BUFFERS
# Each port buffer moves beside its pin ahead of legalization, so that the
# long wire lies behind the buffer. The engine's Liberty views carry each
# port's wire to its buffer as a lumped capacitance, which misstates its RC
# once the top drives or loads the pin: release 1.2's engine had port buffers
# up to 99 um from their pins, and its views read the top's boundary paths up
# to 22 ps optimistic. Release 1.3 left the top's buffers up to 297 um from its
# ports. The net between pin and buffer is kept from later repairs, which
# would otherwise put hold buffers on it.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk tck}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $net setDoNotTouch 1
  incr moved
}
puts "PLACE $moved port buffers beside their pins"

# DETAILED PLACEMENT
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

# The spares keep their legal places through every later stage.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
estimate_parasitics -placement
report_stage 4_place

global_connect
write_db $build_dir/4_place.odb
