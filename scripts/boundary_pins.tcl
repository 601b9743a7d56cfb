# Run in openroad from the project root with BOUNDARY_LEVEL (cls_engine or coati_cls), BOUNDARY_BUILD (the
# build folder) and BOUNDARY_OUT (a TSV file). The engine's side: each port's distance to the nearest cell on
# its net and the net's capacitance, against the pin capacitance of the slow view. The top's side: at each
# engine pin, the distance to the top's driver or farthest load, the top net's capacitance and, at SS in the
# functional mode, the transition at an input or the load on an output, against the view's table indices.
# Distances are Manhattan, between pin centres.
source [file join [file dirname [info script]] sta_common.tcl]
set failure_prefix "BOUNDARY FAIL"

foreach name {BOUNDARY_LEVEL BOUNDARY_BUILD BOUNDARY_OUT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set level $::env(BOUNDARY_LEVEL)
set build $::env(BOUNDARY_BUILD)
set view $build/cls_engine/abstract/cls_engine_slow.lib
foreach path [list $build/$level/8_final.odb $build/$level/8_final.spef $view] {
  if {![file readable $path]} {
    give_up "no $path"
  }
}

# LIBRARIES AND DESIGN
read_asap7_libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM SS [file rootname $::env(BOUNDARY_OUT)]_
if {$level eq "coati_cls"} {
  read_liberty $view
}
read_db $build/$level/8_final.odb
read_spef $build/$level/8_final.spef
set block [ord::get_db_block]

proc microns {value} {
  return [format %.2f [ord::dbu_to_microns $value]]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_capacitance {name} {
  sta::redirect_string_begin
  report_net -digits 3 $name
  set report [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)} $report -> total]} {
    give_up "no capacitance of net $name"
  }
  return $total
}

# VIEW PIN CAPACITANCES AND TABLE INDICES
set channel [open $view]
set text [read $channel]
close $channel
set view_capacitance [dict create]
foreach {- pin capacitance} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : \w+;\s*capacitance : ([0-9.]+);} $text] {
  dict set view_capacitance $pin $capacitance
}
if {[dict size $view_capacitance] == 0} {
  give_up "no pins in $view"
}
set load_index {}
regexp {cell_rise\(template_1\) \{\s*index_1\("([^"]+)"\)} $text -> load_index
set load_index [lmap value [split $load_index ,] {string trim $value}]
set slew_index {10 500}
if {[llength $load_index] < 2} {
  give_up "no load index in $view"
}

# A level's own ports, against its slow view where it has one
proc write_ports {path view_capacitance} {
  set block [ord::get_db_block]
  set out [open $path w]
  puts $out [join {port direction nearest_cell distance_um net_fF view_fF} "\t"]
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [centre [[lindex [$bterm getBPins] 0] getBBox]] port_x port_y
    set nearest ""
    set distance ""
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getBBox]] x y
      set length [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$distance eq "" || $length < $distance} {
        set distance $length
        set nearest [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    if {$nearest eq ""} {
      continue
    }
    set pin_capacitance [expr {[dict exists $view_capacitance $name] ? [dict get $view_capacitance $name] : "-"}]
    puts $out [join [list $name [string tolower [$bterm getIoType]] $nearest [microns $distance] \
      [net_capacitance [$net getName]] $pin_capacitance] "\t"]
  }
  close $out
}

if {$level eq "cls_engine"} {
  write_ports $::env(BOUNDARY_OUT) $view_capacitance
} else {
  # The top's own ports, without a view of the top to compare with
  write_ports [file rootname $::env(BOUNDARY_OUT)]_ports.tsv {}
  set out [open $::env(BOUNDARY_OUT) w]
  # The functional constraints give the input transitions and output loads.
  set ::env(TIMING_VIEW) 1
  set ::clock_tree_built 1
  read_sdc constraints/coati_cls/func.sdc
  set_propagated_clock [all_clocks]
  puts $out [join {pin direction top_net far_end distance_um net_fF slew_ps load_fF index_range in_range} "\t"]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne "cls_engine"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set name [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name eq "clk"} {
        continue
      }
      set input [$iterm isInputSignal]
      lassign [centre [$iterm getBBox]] pin_x pin_y
      set far ""
      set distance ""
      foreach other [concat [$net getITerms] [$net getBTerms]] {
        if {$other eq $iterm} {
          continue
        }
        if {[string match *dbBTerm* $other]} {
          lassign [centre [[lindex [$other getBPins] 0] getBBox]] x y
          set other_name [$other getName]
          set drives [expr {[$other getIoType] eq "INPUT"}]
        } else {
          lassign [centre [$other getBBox]] x y
          set other_name [[$other getInst] getName]/[[$other getMTerm] getName]
          set drives [$other isOutputSignal]
        }
        # An input's far end is its driver, an output's the farthest load.
        if {$input != $drives} {
          continue
        }
        set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance eq "" || $length > $distance} {
          set distance $length
          set far $other_name
        }
      }
      if {$far eq ""} {
        continue
      }
      set pin [get_pins [$inst getName]/$name]
      set capacitance [net_capacitance [$net getName]]
      if {$input} {
        set slew [format %.1f [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
        set load -
        set range "[lindex $slew_index 0]-[lindex $slew_index end] ps"
        set inside [expr {$slew >= [lindex $slew_index 0] && $slew <= [lindex $slew_index end]}]
      } else {
        set slew -
        # The net's capacitance counts the view's own pin capacitance, as the view's tables do.
        set load [format %.2f $capacitance]
        set range "[lindex $load_index 0]-[lindex $load_index end] fF"
        set inside [expr {$load >= [lindex $load_index 0] && $load <= [lindex $load_index end]}]
      }
      puts $out [join [list [$inst getName]/$name [expr {$input ? "input" : "output"}] [$net getName] $far \
        [microns $distance] $capacitance $slew $load $range [expr {$inside ? "yes" : "no"}]] "\t"]
    }
  }
  close $out
}
puts "BOUNDARY wrote $::env(BOUNDARY_OUT)"
