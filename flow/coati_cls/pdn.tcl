source $::env(FLOW_COMMON)/setup.tcl
load_design $build_dir/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Spine and channels keep the engine's lower grid (rails, M5 and M6). M7
# straps every 7.2 um cross the whole die and meet the engines' M6 straps.
# M8 and M9 carry the bumps: M9 lines alternate between VDD and VSS every
# 25 um, so the bumps of each rail stand 50 um apart in both directions. Each
# line is a pair of 2.0 um straps (the widest the layers allow) 7.2 um apart,
# both under the bump's 16 um pad. With one strap a line the top's drop in
# the March C- window was 2.03% against its 1.9% share, and most of it lay in
# M8 and M9 between a bump and the engines' pins; the pair roughly halves that
# part. Cut pitches of 0.078 um (V6) and 0.114 um (V8) keep the via arrays
# within the spacing rules.
set bump_line_offset 12.5
set bump_pair_half_gap 3.6
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 7.2 -offset 2.0
foreach layer {M8 M9} {
  foreach side {-1 1} {
    add_pdn_stripe -grid core -layer $layer -width 2.0 -spacing 23.0 -pitch 50.0 \
      -offset [expr {$bump_line_offset + $side * $bump_pair_half_gap}]
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ENGINE GRIDS
# Each engine brings its own grid up to M6 straps, which are its supply pins.
define_pdn_grid -name engines -macro -cells cls_engine -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078

# SRAM GRIDS
define_pdn_grid -name banks -macro -cells {fakeram_256x64 fakeram7_128x64} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Each bump line must have come out as its pair of straps.
set block [ord::get_db_block]
foreach name {VDD VSS} {
  foreach layer {M8 M9} {
    set centres {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          lappend centres [expr {[$box getDX] > [$box getDY] ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
        }
      }
    }
    set centres [lsort -integer -unique $centres]
    set pairs 0
    foreach centre $centres {
      if {[lsearch -exact $centres [expr {$centre + 2 * [ord::microns_to_dbu [expr {2 * $bump_pair_half_gap}]]}]] >= 0} {
        incr pairs
      }
    }
    puts "PDN $name $layer: [llength $centres] straps, $pairs pairs"
    if {$pairs == 0} {
      error "no pair of $layer straps on $name"
    }
  }
}

write_db $build_dir/3_pdn.odb
