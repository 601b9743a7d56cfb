# STATE BETWEEN STEPS
# Each step of the ECO reads and extends two lists in the ECO's build folder:
# the cells that the ECO added and the nets whose pins it changed.
proc read_list {path} {
  if {![file exists $path]} {
    return {}
  }
  set channel [open $path]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  return $names
}

proc write_list {path names} {
  set channel [open $path w]
  foreach name $names {
    puts $channel $name
  }
  close $channel
}

proc load_state {} {
  global eco_dir block new_cell changed_nets
  set new_cell [dict create]
  foreach name [read_list $eco_dir/eco_cells.txt] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "ECO: cell $name of an earlier step is gone"
    }
    dict set new_cell $inst 1
  }
  set changed_nets {}
  foreach name [read_list $eco_dir/eco_nets.txt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO: net $name of an earlier step is gone"
    }
    lappend changed_nets $net
  }
}

proc save_state {} {
  global eco_dir new_cell changed_nets
  set names {}
  foreach inst [dict keys $new_cell] {
    lappend names [$inst getName]
  }
  write_list $eco_dir/eco_cells.txt $names
  set names {}
  foreach net $changed_nets {
    lappend names [$net getName]
  }
  write_list $eco_dir/eco_nets.txt [lsort -unique $names]
}

# LEGALIZATION
# Every cell of the base is locked, so only the ECO's cells move.
proc legalize {} {
  global block new_cell
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cell $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# PARASITICS
# New and changed nets are estimated from placement; the base's extraction is
# read over that, so the nets that the ECO left alone keep their parasitics.
# Nets that lost or gained pins are warned about and keep the extracted part.
proc estimate_with_base {spef} {
  global flow_corners
  suppress_message STA 1651
  estimate_parasitics -placement
  foreach corner $flow_corners {
    read_spef -corner $corner $spef
  }
}

# REPAIR SCOPE
# Only what the ECO made may change: every net of the base is dont_touch, and
# so is every cell of the base that has no pin on a new net. Cells that load
# a new net stay free, so that buffers can go in front of them. The nets and
# cells that a repair adds join the ECO's lists.
proc repair_scope {script} {
  global block new_cell changed_nets
  set new_nets [dict create]
  foreach net $changed_nets {
    if {[string match eco_* [$net getName]]} {
      dict set new_nets $net 1
    }
  }
  foreach inst [dict keys $new_cell] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
        dict set new_nets [$iterm getNet] 1
      }
    }
  }
  set nets_before [dict create]
  foreach net [$block getNets] {
    dict set nets_before $net 1
    if {![dict exists $new_nets $net] && ![$net isSpecial]} {
      $net setDoNotTouch 1
    }
  }
  foreach inst [$block getInsts] {
    set master_before($inst) [[$inst getMaster] getName]
    if {[dict exists $new_cell $inst]} {
      continue
    }
    set free 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [dict exists $new_nets [$iterm getNet]]} {
        set free 1
      }
    }
    if {!$free} {
      $inst setDoNotTouch 1
    }
  }

  uplevel #0 $script

  set buffers 0
  foreach inst [$block getInsts] {
    if {![info exists master_before($inst)]} {
      dict set new_cell $inst 1
      incr buffers
    } elseif {![dict exists $new_cell $inst] && $master_before($inst) ne [[$inst getMaster] getName]} {
      error "ECO: repair resized [$inst getName] of the base"
    }
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
    if {![dict exists $nets_before $net]} {
      lappend changed_nets $net
    }
  }
  foreach inst [dict keys $new_cell] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $changed_nets $net] < 0} {
        lappend changed_nets $net
      }
    }
  }
  puts "ECO repair: $buffers cells added"
}
