# Run in sta with HANDOFF_LEVEL, HANDOFF_MODE, HANDOFF_NETLIST, HANDOFF_SPEF and HANDOFF_OUT (a file).
foreach name {HANDOFF_LEVEL HANDOFF_MODE HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_OUT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "HANDOFF FAIL: $name is not set"
    exit 1
  }
}
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)

# LIBRARIES AND DESIGN
# The slow corner, with the engine's slow view at the top; port budgets need the extracted wires.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1111 1140 1212
foreach flavour {RVT LVT SLVT} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${flavour}_SS_nldm_$release.lib*]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
if {$level eq "coati_cls"} {
  read_liberty build/cls_engine/abstract/cls_engine_slow.lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# CONSTRAINTS
if {[catch {read_sdc constraints/$level/$mode.sdc} message]} {
  puts "HANDOFF FAIL: constraints/$level/$mode.sdc: $message"
  exit 1
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $::env(HANDOFF_OUT)
puts "HANDOFF wrote $::env(HANDOFF_OUT)"
