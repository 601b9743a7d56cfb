source $::env(FLOW_COMMON)/setup.tcl
set odb [expr {[info exists ::env(FLOW_CHECK_ODB)] ? $::env(FLOW_CHECK_ODB) : "$build_dir/4_place.odb"}]
read_db $odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

# PLAN
# Macro halos of 2 um and pin edges clear for 4 um at both levels. The
# engine reaches 54% utilization at sign-off, which placement must not pass
# by more than 2 points; the top has no target, and 70% only guards the spine.
set halo_min [ord::microns_to_dbu 2.0]
set channel_min [ord::microns_to_dbu 4.0]
set utilization_max [dict get {cls_engine 0.56 coati_cls 0.70} $design]

# ROUTING LAYERS
# The flow's top signal layer and the supply pins agree with the limits of
# the level, and no pin or strap is above them.
set limits [open $project_dir/signoff/$design.limits.toml]
set limits_text [read $limits]
close $limits
regexp {\[routing\][^\[]*top_layer\s*=\s*"(M[0-9])"} $limits_text -> limit_layer
regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"(M[0-9])"} $limits_text -> limit_supply_layer
if {$max_signal_layer ne $limit_layer} {
  lappend failures "flow routes signals to $max_signal_layer, the limits say $limit_layer"
}
set tech [ord::get_db_tech]
set signal_top [[$tech findLayer $limit_layer] getRoutingLevel]
set supply_top [[$tech findLayer $limit_supply_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set top [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_top : $signal_top}]
      if {$level > $top} {
        lappend failures "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply_top} {
        lappend failures "supply strap of [$net getName] on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}

# MACROS AND HALOS
set macros {}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set keepouts {}
foreach inst $macros {
  set halo [$inst getHalo]
  set box [$inst getBBox]
  if {$halo eq "NULL" || [$halo xMin] < $halo_min || [$halo yMin] < $halo_min ||
      [$halo xMax] < $halo_min || [$halo yMax] < $halo_min} {
    lappend failures "macro [$inst getName] has no halo of 2 um"
    set halo_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    set halo_box [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
  lappend keepouts $inst $halo_box
}
foreach {macro keepout} $keepouts {
  lassign $keepout x0 y0 x1 y1
  set intruders 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE" &&
        [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    lappend failures "$intruders cells inside the keep-out of [$macro getName]"
  }
}

# UTILIZATION
# Cell area over the core less the macros and their halos, clipped to the core
# (overlapping halos counted once).
set clipped {}
foreach {macro keepout} $keepouts {
  lassign $keepout x0 y0 x1 y1
  lappend clipped [list [expr {double(max($x0, [$core xMin]))}] [expr {double(max($y0, [$core yMin]))}] \
    [expr {double(min($x1, [$core xMax]))}] [expr {double(min($y1, [$core yMax]))}]]
}
set free_area [expr {double([$core dx]) * [$core dy] - [union_area $clipped]}]
set utilization [expr {$cell_area / $free_area}]
puts [format "FLOORPLAN utilization %.1f%% of %.0f um2" [expr {100 * $utilization}] [expr {$free_area / 1e6}]]
if {$utilization > $utilization_max} {
  lappend failures [format "utilization %.1f%% over %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_max}]]
}

# PIN EDGES OF MACROS
# The pin edge is the side on which the signal pins lie as placed. The strip
# in front of it must be free of other macros, so that it opens into a
# channel.
foreach inst $macros {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
      incr west
    } else {
      incr east
    }
  }
  if {$west > 0 && $east > 0} {
    lappend failures "macro [$inst getName] has pins on both vertical edges"
    continue
  }
  if {$west > 0} {
    set strip [list [expr {[$box xMin] - $channel_min}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel_min}] [$box yMax]]
  }
  lassign $strip x0 y0 x1 y1
  if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
    lappend failures "macro [$inst getName] faces the core edge"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < $x1 && $x0 < [$other_box xMax] &&
        [$other_box yMin] < $y1 && $y0 < [$other_box yMax]} {
      lappend failures "macro [$inst getName] faces [$other getName] with no channel"
    }
  }
}

# PLAN OF EACH LEVEL
proc pin_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_side {name} {
  global die
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
proc signal_pins {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}
proc expect_side {pattern side} {
  global failures
  set names [signal_pins $pattern]
  if {[llength $names] == 0} {
    lappend failures "no pin matches $pattern"
  }
  foreach name $names {
    if {[pin_side $name] ne $side} {
      lappend failures "pin $name is on the [pin_side $name] edge, not $side"
    }
  }
}
proc expect_band {pattern low high} {
  global failures die
  foreach name [signal_pins $pattern] {
    set y [lindex [pin_center $name] 1]
    set share [expr {double($y - [$die yMin]) / [$die dy]}]
    if {$share < $low || $share > $high} {
      lappend failures [format "pin %s at %.0f%% of the edge, outside %.0f%% to %.0f%%" $name \
        [expr {100 * $share}] [expr {100 * $low}] [expr {100 * $high}]]
    }
  }
}
proc expect_orient {pattern orients} {
  global failures macros
  set found 0
  foreach inst $macros {
    if {[string match $pattern [[$inst getMaster] getName]] || [string match $pattern [$inst getName]]} {
      incr found
      if {[$inst getOrient] ni $orients} {
        lappend failures "macro [$inst getName] is [$inst getOrient], not [join $orients { or }]"
      }
    }
  }
  if {$found == 0} {
    lappend failures "no macro matches $pattern"
  }
}

if {$design eq "cls_engine"} {
  expect_side * east
  expect_band key_* 0.0 0.35
  expect_band upd_* 0.25 0.55
  expect_band clk 0.4 0.6
  expect_band match_* 0.75 1.0
  expect_orient fakeram_256x64 MY
  expect_orient fakeram_256x128 {MY R0}
  set outer [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] 0]
  if {[$outer getOrient] ne "MY"} {
    lappend failures "outer rule column [$outer getName] does not face the shared channel"
  }
} else {
  expect_side key_* south
  expect_side scan_in* south
  expect_side res_* north
  expect_side scan_out* north
  foreach pattern {axi_* tck tms tdi tdo trst_n} {
    expect_side $pattern west
  }
  expect_orient u_engine0 R0
  expect_orient u_engine1 R0
  expect_orient u_engine2 MY
  expect_orient u_engine3 MY
  set lower [[$block findInst u_engine0] getBBox]
  set upper [[$block findInst u_engine1] getBBox]
  set east_lower [[$block findInst u_engine2] getBBox]
  set channel [ord::dbu_to_microns [expr {[$upper yMin] - [$lower yMax]}]]
  set spine [ord::dbu_to_microns [expr {[$east_lower xMin] - [$lower xMax]}]]
  puts [format "FLOORPLAN channel %.2f um, spine %.2f um" $channel $spine]
  if {$channel > 12.0} {
    lappend failures [format "channel between engines is %.2f um, over 12" $channel]
  }
  if {abs($spine - 45.0) > 1.0} {
    lappend failures [format "spine is %.2f um wide, not 45" $spine]
  }
  foreach name [concat [signal_pins axi_*] tck tms tdi tdo trst_n] {
    set y [lindex [pin_center $name] 1]
    if {$y < [$lower yMax] || $y > [$upper yMin]} {
      lappend failures "pin $name is not in the channel between the west engines"
    }
  }
}

# SCAN
# Every flop outside the synchronizers and the TAP is a scan flop.
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFFHQN* $master] && ![scan_excluded [$inst getName]]} {
    lappend failures "flop [$inst getName] is not a scan flop"
  }
}
puts "FLOORPLAN $scan_flops scan flops"
if {$scan_flops == 0} {
  lappend failures "no scan flops"
}

# VERDICT
foreach failure [lrange $failures 0 49] {
  puts "FLOORPLAN FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "FLOORPLAN FAIL [llength $failures] problems in $odb"
  exit 1
}
puts "FLOORPLAN PASS $odb"
