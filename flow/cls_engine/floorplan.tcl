source $::env(FLOW_COMMON)/setup.tcl
load_design $build_dir/1_synth.odb
set block [ord::get_db_block]

# BANKS
set node_banks [macros_of fakeram_256x64]
set rule_banks [macros_of fakeram_256x128]
if {[llength $node_banks] != 4 || [llength $rule_banks] != 4} {
  error "expected 4 node and 4 rule banks, found [llength $node_banks] and [llength $rule_banks]"
}
lassign [size_of [lindex $node_banks 0]] bank_width node_height
set rule_height [lindex [size_of [lindex $rule_banks 0]] 1]

# OUTLINE
# Three macro columns stand at the west edge, away from the pins: two of rule
# banks (2 x 84 um) and one of node banks (4 x 42 um), with 4 um above and
# below for rows and route escapes, which gives 176.6 um.
# Stacked banks stand 0.192 um apart. Abutted, the route to the lowest read
# pin of the upper bank broke M4 spacing to the obstruction of the lower one.
# Rule columns face each other across one shared pin channel of 8 um. The
# node column is mirrored so that its pins face the logic column.
# The width holds the cells at 54% of the core less the banks and their
# halos once the clock tree and hold buffers are in. The first routed engine
# ended at 1.06 times the synthesized cell area.
# Heights snap to 0.192 um, the common pitch of M4 and M6, so that mirrored
# copies keep pins on track.
set edge_margin 4.0
set stack_gap 0.192
set core_margin 1.08
set macro_halo 2.0
set rule_channel 8.0
set column_gap 2.0
set target_utilization 0.54
set growth 1.06

set snap 0.192
set column_height [expr {max(4 * $node_height + 3 * $stack_gap, 2 * $rule_height + $stack_gap)}]
set die_height [snap_up [expr {$column_height + 2 * $edge_margin}] $snap]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
# Banks and halos, clipped to the core, as the columns below place them
set core_height [expr {$die_height - 2 * $core_margin}]
set column_y [expr {($die_height - $column_height) / 2}]
set outer_x $core_margin
set inner_x [expr {$outer_x + $bank_width + $rule_channel}]
set node_x [expr {$inner_x + $bank_width + $column_gap}]
set keepouts {}
foreach x [list $outer_x $inner_x] {
  foreach index {0 1} {
    set y [expr {$column_y + $index * ($rule_height + $stack_gap)}]
    lappend keepouts [list $x $y [expr {$x + $bank_width}] [expr {$y + $rule_height}]]
  }
}
foreach index {0 1 2 3} {
  set y [expr {$column_y + $index * ($node_height + $stack_gap)}]
  lappend keepouts [list $node_x $y [expr {$node_x + $bank_width}] [expr {$y + $node_height}]]
}
set clipped {}
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  lappend clipped [list [expr {max($x0 - $macro_halo, $core_margin)}] [expr {max($y0 - $macro_halo, $core_margin)}] \
    [expr {$x1 + $macro_halo}] [expr {min($y1 + $macro_halo, $die_height - $core_margin)}]]
}
set keepout_area [union_area $clipped]
set core_width [expr {($cell_area * $growth / $target_utilization + $keepout_area) / $core_height}]
set die_width [snap_up [expr {$core_width + 2 * $core_margin}] $snap]
puts "OUTLINE cell area [format %.0f $cell_area] um2, banks and halos [format %.0f $keepout_area] um2, die [format %.3f $die_width] x [format %.3f $die_height] um"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# MACRO COLUMNS
# Pins of every bank are on its west edge in R0. The outer rule column is
# mirrored and the inner one is not, so both face the shared channel; the
# node column is mirrored to face the logic.
foreach bank $rule_banks index {0 1 2 3} {
  set column [expr {$index % 2}]
  set y [expr {$column_y + ($index / 2) * ($rule_height + $stack_gap)}]
  if {$column == 0} {
    place_macro -macro_name [$bank getName] -location [list $outer_x $y] -orientation MY
  } else {
    place_macro -macro_name [$bank getName] -location [list $inner_x $y] -orientation R0
  }
}
foreach bank $node_banks index {0 1 2 3} {
  set y [expr {$column_y + $index * ($node_height + $stack_gap)}]
  place_macro -macro_name [$bank getName] -location [list $node_x $y] -orientation MY
}

# HALOS AND CHANNEL
set halo [ord::microns_to_dbu $macro_halo]
foreach bank [concat $node_banks $rule_banks] {
  odb::dbBox_create $bank $halo $halo $halo $halo
}
# The shared pin channel takes only buffers that repair adds: a placed
# cluster there would block the via stacks from the bank pins up to M6.
set channel [odb::dbBlockage_create $block \
  [ord::microns_to_dbu [expr {$outer_x + $bank_width}]] [ord::microns_to_dbu $column_y] \
  [ord::microns_to_dbu $inner_x] [ord::microns_to_dbu [expr {$column_y + $column_height}]]]
$channel setSoft

# ROWS AND TAPS
set tap_master [tap_master_name]
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# All pins are on the east edge, which faces the spine: keys at the south
# end, matches at the north end, the clock at the middle, update, test and
# status pins between.
proc edge_span {low high} {
  global die_height
  return "right:[format %.3f [expr {$low * $die_height}]]-[format %.3f [expr {$high * $die_height}]]"
}
set_io_pin_constraint -region [edge_span 0.02 0.30] \
  -pin_names [get_ports {key_valid key_ready key_tag[*] key_data[*]}]
set_io_pin_constraint -region [edge_span 0.30 0.48] \
  -pin_names [get_ports {upd_valid upd_ready upd_kind[*] upd_bank[*] upd_row[*] upd_data[*]}]
set_io_pin_constraint -region [edge_span 0.52 0.84] \
  -pin_names [get_ports {rst_n test_mode scan_en scan_in[*] scan_out[*] bist_* gen drained busy}]
set_io_pin_constraint -region [edge_span 0.84 0.98] \
  -pin_names [get_ports {match_*}]
# The clock pin sits at the middle of the edge on M4 like the others. On M6
# its wire from the top broke the rect-only rule and shorted to the engine.
set_io_pin_constraint -region [edge_span 0.49 0.51] -pin_names [get_ports clk]
# Signal pins stay off M6, whose straps run out to the edge as the supply pins.
place_pins -hor_layers {M4} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks

write_db $build_dir/2_floorplan.odb
