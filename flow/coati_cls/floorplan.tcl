source $::env(FLOW_COMMON)/setup.tcl
load_design $build_dir/1_synth.odb
set block [ord::get_db_block]

proc inst_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# OUTLINE
# Two engines stand on each side of a 45 um spine, one above the other with
# a 12 um channel between them, which carries the AXI4-Lite and TAP pins
# from the west edge to the spine. Engine corners snap to 0.192 um, the
# common pitch of M4 and M6, so that their pins stay on the top's tracks;
# the channel snaps down so that it never exceeds 12 um.
set engines [list [inst_of u_engine0] [inst_of u_engine1] [inst_of u_engine2] [inst_of u_engine3]]
lassign [size_of [lindex $engines 0]] engine_width engine_height
set spine_width 45.0
set channel 12.0
set core_margin 1.08
set snap 0.192

set west_x [snap_up $core_margin $snap]
set south_y [snap_up $core_margin $snap]
set north_y [expr {floor(($south_y + $engine_height + $channel) / $snap + 1e-6) * $snap}]
set spine_x0 [expr {$west_x + $engine_width}]
set east_x [snap_up [expr {$spine_x0 + $spine_width}] $snap]
set spine_x1 $east_x
set die_width [snap_up [expr {$east_x + $engine_width + $core_margin}] 0.054]
set die_height [snap_up [expr {$north_y + $engine_height + $core_margin}] 0.27]
puts "OUTLINE engines [format %.3f $engine_width] x [format %.3f $engine_height] um, die [format %.3f $die_width] x [format %.3f $die_height] um"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# ENGINES
# The west engines keep R0, so their pin edge faces east; the east engines
# are mirrored to face the spine with the same pin order from south to north.
place_macro -macro_name u_engine0 -location [list $west_x $south_y] -orientation R0
place_macro -macro_name u_engine1 -location [list $west_x $north_y] -orientation R0
place_macro -macro_name u_engine2 -location [list $east_x $south_y] -orientation MY
place_macro -macro_name u_engine3 -location [list $east_x $north_y] -orientation MY

# ACTION BANKS
# One column in the middle of the spine's north end, with a strip above it
# for the result registers. The engines' pin edges need the spine's sides,
# so the column leaves a 14 um channel on each side, where the crossbar
# sits. Banks alternate between facing west and east, so each side channel
# reaches two banks. SRAM pins are on M4 alone, so their corners snap to its
# pitch. Stacked banks stand 0.192 um apart, as in the engines, so that the
# route to an upper bank's lowest read pin keeps M4 spacing to the bank below.
set macro_halo 2.0
set stack_gap 0.192
set result_strip 12.0
set bank_pitch 0.048
set action_banks [macros_of fakeram_256x64]
lassign [size_of [lindex $action_banks 0]] bank_width bank_height
set column_x [snap_up [expr {($spine_x0 + $spine_x1 - $bank_width) / 2}] 0.054]
set column_base [snap_up [expr {$die_height - $core_margin - $result_strip - 4 * $bank_height - 3 * $stack_gap}] $bank_pitch]
foreach bank $action_banks index {0 1 2 3} {
  set y [expr {$column_base + $index * ($bank_height + $stack_gap)}]
  set orient [expr {$index % 2 == 0 ? "R0" : "MY"}]
  place_macro -macro_name [$bank getName] -location [list $column_x $y] -orientation $orient
}

# UPDATE BUFFER
# In the middle of the spine just south of the channel mouth, facing west
# to the sequencer and the AXI4-Lite slave at the mouth.
set buffer [lindex [macros_of fakeram7_128x64] 0]
lassign [size_of $buffer] buffer_width buffer_height
set buffer_y [snap_up [expr {$south_y + $engine_height - $buffer_height}] $bank_pitch]
place_macro -macro_name [$buffer getName] -location [list $column_x $buffer_y] -orientation R0

# HALOS
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [concat $action_banks [list $buffer] $engines] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# ROWS AND TAPS
set tap_master [tap_master_name]
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Keys and scan inputs enter at the south end of the spine, results and scan
# outputs leave at its north end. AXI4-Lite, TAP, clock, resets and test
# controls use the west edge inside the channel between the west engines.
set spine_span "[format %.3f [expr {$spine_x0 + 1}]]-[format %.3f [expr {$spine_x1 - 1}]]"
set channel_span "[format %.3f [expr {$south_y + $engine_height + 0.5}]]-[format %.3f [expr {$north_y - 0.5}]]"
set_io_pin_constraint -region bottom:$spine_span -pin_names [get_ports {key_* scan_in*}]
set_io_pin_constraint -region top:$spine_span -pin_names [get_ports {res_* scan_out*}]
set_io_pin_constraint -region left:$channel_span \
  -pin_names [get_ports {axi_* tck tms tdi tdo trst_n clk rst_n axi_aresetn test_mode scan_en}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks

write_db $build_dir/2_floorplan.odb
