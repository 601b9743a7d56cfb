# SESSION
set design $::env(FLOW_DESIGN)
set build_dir $::env(FLOW_BUILD)
set project_dir $::env(PROJECT_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set_thread_count $thread_count
source $platform_dir/liberty_suppressions.tcl
# The kit's fast XOR views carry arcs that the slow ones lack, and each
# SRAM view is read once a corner under the same library name.
suppress_message STA 1111
suppress_message STA 1140

# ROUTING LAYERS
# The engine is a partition routed up to M6, whose straps carry its supply
# pins; the top routes signals up to M7 over the engines.
set max_signal_layer [dict get {cls_engine M6 coati_cls M7} $design]
proc set_layers {} {
  global max_signal_layer
  set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer
  set_global_routing_layer_adjustment M2-$max_signal_layer 0.25
}

# CELL CHOICE
# DFFHQx4 has no scan twin; the x1p and xp cells stay out for routability,
# as the platform keeps them out of synthesis.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}
set place_density [dict get {cls_engine 0.62 coati_cls 0.55} $design]

# CLOCK TREE
# LVT, the flavour of the flops, in BUFx12 strength at every level
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L

# Flops that stay out of the scan chains: spares, synchronizer stages and the TAP
set scan_exclude_patterns [dict get {
  cls_engine {spare_*}
  coati_cls {spare_* u_tap.* *_sync.*}
} $design]
proc scan_excluded {name} {
  global scan_exclude_patterns
  foreach pattern $scan_exclude_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Clock nets above the leaves, those that drive no register, macro or block,
# and the nets of the clock ports
proc clock_spacing_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set port_clock 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {clk tck axi_aclk}} {
        set port_clock 1
      }
    }
    if {!$port_clock && [$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|CKINV|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 1
      }
    }
    if {$port_clock || !$leaf} {
      lappend nets $net
    }
  }
  return $nets
}

# LIBRARIES
# The Vt flavours come from the cell LEFs that synthesis loaded, and each
# macro's Liberty from its master name. The SRAM views are typical only, so
# the same file serves both corners.
proc macro_liberty {master corner} {
  global platform_dir project_dir
  set kit_view $platform_dir/lib/NLDM/$master.lib
  if {[file exists $kit_view]} {
    return $kit_view
  }
  set block_view $project_dir/build/$master/abstract/${master}_$corner.lib
  if {![file exists $block_view]} {
    error "no Liberty view for macro $master ($block_view)"
  }
  return $block_view
}

proc read_libraries {} {
  global platform_dir
  set flavours {}
  foreach lib [[ord::get_db] getLibs] {
    if {[regexp {asap7sc7p5t_28_(SL|L|R)_1x} [$lib getName] -> tag]} {
      lappend flavours ${tag}VT
    }
  }
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }

  global flow_corners
  if {![info exists flow_corners]} {
    set flow_corners {slow fast}
  }
  define_corners {*}$flow_corners
  foreach {corner tag} {slow SS typical TT fast FF} {
    if {$corner ni $flow_corners} {
      continue
    }
    foreach flavour $flavours {
      foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty -corner $corner \
          [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${tag}_nldm_$release.lib*]
      }
    }
    foreach master [lsort -unique $macros] {
      read_liberty -corner $corner [macro_liberty $master $corner]
    }
  }
}

# DESIGN LOAD
# Parasitics come before the constraints. The port budgets take their
# reference register from the clock arrivals at the time the SDC is read, and
# sign-off reads its SPEF first: with the SDC first, the engine's hold
# sessions timed its inputs from a register 15 ps later than sign-off's and
# missed the BIST input paths. PARASITICS is placement, a SPEF, or empty.
proc load_design {odb {parasitics ""}} {
  global platform_dir flow_corners
  read_db $odb
  read_libraries
  source $platform_dir/setRC.tcl
  # The tree runs on M5, not on the platform's 51 ohm/um clock wires.
  set_wire_rc -clock -layer M5
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_layers
  }
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  } elseif {$parasitics ne ""} {
    foreach corner $flow_corners {
      read_spef -corner $corner $parasitics
    }
  }
  read_sdc $::env(FLOW_SDC)
  free_test_enables
}

# TEST-MODE CLOCK GATES
# In shift and capture mode test_mode holds every clock gate's SE at 1, and
# OpenSTA then passes no rising edge through the gate: the registers behind it
# went untimed in the flow's sessions of those modes, while sign-off times
# them. The top's BIST mode register missed hold by 1.4 ps at FF in both modes
# at sign-off and read no path at all in the flow; with SE at 0 the flow read
# the same -1.4 ps. SE at 0 leaves the clock passing the gate as a clock gate,
# so the registers behind it are timed; the mode's other constants stay.
proc free_test_enables {} {
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  if {[llength $gates] == 0} {
    return
  }
  foreach pin [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SE"] {
    set_case_analysis 0 $pin
  }
}

# FLOORPLAN HELPERS
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Area covered by a list of boxes {x0 y0 x1 y1}, overlaps counted once
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# The tap of the first Vt flavour that synthesis loaded
proc tap_master_name {} {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match TAPCELL_ASAP7_75t_* [$master getName]]} {
        return [$master getName]
      }
    }
  }
  error "no tap cell in the loaded libraries"
}

proc tie_cell_port {kind} {
  set pattern [dict get {low TIELOx1_ASAP7_75t_* high TIEHIx1_ASAP7_75t_*} $kind]
  set cell [lindex [get_lib_cells -quiet */$pattern] 0]
  set pin [dict get {low L high H} $kind]
  return "[get_name [get_property $cell library]]/[get_name $cell]/$pin"
}

proc report_stage {name} {
  global build_dir
  set report $build_dir/reports/$name.rpt
  file mkdir [file dirname $report]
  report_worst_slack -max -digits 1 > $report
  report_tns -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_design_area >> $report
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin net} -digits 1 >> $report
  set channel [open $report]
  set summary [lrange [split [read $channel] "\n"] 0 2]
  close $channel

  # Vt shares, SLVT being limited to a quarter of the cells
  array set count {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match TAPCELL* $master] && [regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
      incr count($flavour)
    }
  }
  set cells [expr {$count(L) + $count(R) + $count(SL)}]
  set shares [format "cells %d, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
    [expr {100.0 * $count(L) / $cells}] [expr {100.0 * $count(R) / $cells}] [expr {100.0 * $count(SL) / $cells}]]
  puts "STAGE $name [join $summary {, }], $shares"
}
