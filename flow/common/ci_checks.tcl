source $::env(FLOW_COMMON)/setup.tcl
set odb [expr {[info exists ::env(FLOW_CHECK_ODB)] ? $::env(FLOW_CHECK_ODB) : "$build_dir/4_place.odb"}]
read_db $odb
read_libraries
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
if {[catch {tee -variable sdc_log [list read_sdc $::env(FLOW_SDC)]} message]} {
  lappend failures "constraint: $message"
  set sdc_log ""
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|matches nothing|No such} $line]} {
    lappend failures "constraint: $line"
  }
}

# UNCONSTRAINED ENDPOINTS
estimate_parasitics -placement
tee -variable setup_log [list check_setup -verbose -unconstrained_endpoints]
if {[regexp {There (is|are) ([0-9]+) unconstrained endpoint} $setup_log -> verb count]} {
  lappend failures "$count unconstrained endpoints"
}

# MACRO LEGALITY
# Each macro is fixed, inside the core, clear of the others, and its signal
# pins sit on the routing tracks of their layer.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      continue
    }
    set rect [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set center [expr {([$rect yMin] + [$rect yMax]) / 2}]
      set tracks [$grid getGridY]
    } else {
      set center [expr {([$rect xMin] + [$rect xMax]) / 2}]
      set tracks [$grid getGridX]
    }
    if {[lsearch -exact -integer -sorted $tracks $center] < 0} {
      lappend failures "macro $name pin [$mterm getName] is off the [$layer getName] tracks"
    }
  }
}

# SUPPLY PINS
# Every supply pin has a net, and the grid reaches every macro.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set reached 0
    set pin_box [$iterm getBBox]
    set pin_layers {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend pin_layers [[$shape getTechLayer] getName]
      }
    }
    foreach swire [[$iterm getNet] getSWires] {
      foreach wire_box [$swire getWires] {
        if {![$wire_box isVia]} {
          continue
        }
        set via [$wire_box getTechVia]
        if {$via eq "NULL"} {
          set via [$wire_box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] in $pin_layers &&
            [$wire_box xMin] >= [$pin_box xMin] && [$wire_box xMax] <= [$pin_box xMax] &&
            [$wire_box yMin] >= [$pin_box yMin] && [$wire_box yMax] <= [$pin_box yMax]} {
          set reached 1
          break
        }
      }
      if {$reached} {
        break
      }
    }
    if {!$reached} {
      lappend failures "supply pin [$inst getName]/[$mterm getName] has no via from the grid"
    }
  }
}

# VERDICT
foreach failure [lrange $failures 0 49] {
  puts "CI FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "CI FAIL [llength $failures] problems in $odb"
  exit 1
}
puts "CI PASS $odb"
