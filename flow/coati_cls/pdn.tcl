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
# M8 and M9 straps of 2.0 um (their widest) at 25 um carry the bumps (with 10.8 um and
# 1.6 um the drop was 2.06% against the 1.9% limit): M9 lines alternate between VDD and VSS, so the
# bumps of each rail stand 50 um apart in both directions. Cut pitches of
# 0.078 um (V6) and 0.114 um (V8) keep the via arrays within the spacing
# rules.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 7.2 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 23.0 -pitch 50.0 -offset 12.5
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset 12.5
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

write_db $build_dir/3_pdn.odb
