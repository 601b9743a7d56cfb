# Run in openroad from the project root with SPARES_ODB (a database), SPARES_LEVEL (cls_engine or coati_cls)
# and SPARES_OUT (the report). SPARES_MAP names the spare map to write, which is written only when every
# check passes, and SPARES_CHAINS a chain description that no spare may appear in.
source [file join [file dirname [info script]] sta_common.tcl]
set failure_prefix "SPARES FAIL"

foreach name {SPARES_ODB SPARES_LEVEL SPARES_OUT} {
  if {[setting $name ""] eq ""} {
    give_up "$name is not set"
  }
}
set level $::env(SPARES_LEVEL)
set odb $::env(SPARES_ODB)
set map_path [setting SPARES_MAP ""]
set chains_path [setting SPARES_CHAINS ""]

# A failed run leaves no report or map of an earlier one behind.
foreach path [list $::env(SPARES_OUT) $map_path] {
  if {$path ne ""} {
    file delete -force $path
    file mkdir [file dirname $path]
  }
}
if {![file readable $odb]} {
  give_up "no $odb"
}
if {$chains_path ne "" && ![file readable $chains_path]} {
  give_up "no $chains_path"
}

# DESIGN
if {[catch {read_db $odb} message]} {
  give_up "cannot read $odb: $message"
}
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  give_up "$odb holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]
set reach_limit 30.0
set share_limit 1.5

# Each kind of spare, its master and the least number of it in a cluster
set kinds {
  sdfh  {^SDFH      2}
  inv   {^INV       2}
  buf   {^BUF       2}
  nand2 {^NAND2x    2}
  nor2  {^NOR2x     2}
  aoi21 {^AOI21x    1}
  oai21 {^OAI21x    1}
  aoi22 {^AOI22x    1}
  oai22 {^OAI22x    1}
  xor2  {^XOR2x     1}
  tie   {^TIE(LO|HI) 2}
}
set check_names [list \
  naming   "names parse as spare_C_KIND_N, with the KIND's cell" \
  placed   "spares placed, LVT" \
  power    "spare supply pins on supply nets" \
  mix      "every cluster holds the mix" \
  inputs   "spare inputs on a tie net of their cluster" \
  ties     "tie cells drive spare inputs only" \
  outputs  "spare outputs without loads" \
  clock    "no spare on a clock net" \
  chains   "no spare in a scan chain" \
  share    "spare logic cells at least $share_limit% of the cells" \
  distance "every cell within $reach_limit um of a whole cluster"]
set failures {}
proc fail {check text} {
  lappend ::failures [list $check $text]
}

proc microns {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc is_tie_master {cell} {
  return [regexp {^TIE(LO|HI)} $cell]
}

proc is_spare_input {iterm} {
  set inst [$iterm getInst]
  return [expr {[string match spare_* [$inst getName]] && ![is_tie_master [[$inst getMaster] getName]]
    && [[$iterm getMTerm] getIoType] eq "INPUT"}]
}

proc is_physical {master} {
  return [expr {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}}]
}

# CELLS
# Standard cells as placed, without physical-only cells. Blocks do not count.
set cells_placed 0
set unplaced 0
set functional {}
set spares [dict create]
set members [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  if {![string match CORE* [$master getType]] || [is_physical $master]} {
    continue
  }
  if {[$inst isPlaced]} {
    incr cells_placed
  }
  if {![string match spare_* $name]} {
    if {[$inst isPlaced]} {
      lappend functional $inst
    } else {
      incr unplaced
    }
    continue
  }
  if {![regexp {^spare_([0-9]{2,})_([a-z0-9]+)_([0-9]+)$} $name -> cluster kind index] || ![dict exists $kinds $kind]} {
    fail naming "$name ($cell) does not parse as spare_C_KIND_N"
    continue
  }
  if {![regexp [lindex [dict get $kinds $kind] 0] $cell]} {
    fail naming "$name is a $cell, not a $kind"
  }
  if {![string match *_ASAP7_75t_L $cell]} {
    fail placed "$name is a $cell, not LVT"
  }
  if {![$inst isPlaced]} {
    fail placed "$name is not placed"
  }
  dict set spares $name [list $inst $cluster $kind]
  dict lappend members $cluster $inst
}
if {$cells_placed == 0} {
  give_up "no placed standard cells in $odb"
}
if {[dict size $spares] == 0} {
  foreach failure $failures {
    puts "  fail [lindex $failure 1]"
  }
  give_up "$level has no spare cells (no instance parses as spare_C_KIND_N) in $odb"
}

set spare_masters [dict create]
set tie_masters [dict create]
set logic_count 0
set tie_count 0
foreach {name entry} $spares {
  lassign $entry inst cluster kind
  set cell [[$inst getMaster] getName]
  if {$kind eq "tie"} {
    dict incr tie_masters $cell
    incr tie_count
  } else {
    dict incr spare_masters $cell
    incr logic_count
  }
}
set share [expr {100.0 * $logic_count / $cells_placed}]
if {$logic_count * 100 < $share_limit * $cells_placed} {
  fail share "$logic_count spare logic cells are [format %.2f $share]% of $cells_placed cells as placed, under $share_limit%"
}

# CLUSTER MIX
foreach cluster [lsort [dict keys $members]] {
  set count [dict create]
  foreach inst [dict get $members $cluster] {
    dict incr count [lindex [dict get $spares [$inst getName]] 2]
  }
  foreach {kind rule} $kinds {
    set have [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
    if {$have < [lindex $rule 1]} {
      fail mix "cluster $cluster has $have $kind, the mix asks for [lindex $rule 1]"
    }
  }
}

# SUPPLY PINS
# global_connect passes over don't-touch instances (ODB-0383), so a spare marked before it has no supply.
foreach name [lsort [dict keys $spares]] {
  set inst [lindex [dict get $spares $name] 0]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail power "[pin_name $iterm] is not connected"
    } elseif {[$net getSigType] ne $type} {
      fail power "[pin_name $iterm] is on net [$net getName], not a [string tolower $type] net"
    }
  }
}

# SPARE PINS
# Every input of a spare, the flops' CLK, D, SI and SE included, hangs from exactly one driver, a tie cell of
# its own cluster. Outputs other than the ties' stay without loads.
set input_count 0
set output_count 0
foreach name [lsort [dict keys $spares]] {
  lassign [dict get $spares $name] inst cluster kind
  if {$kind eq "tie"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [pin_name $iterm]
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      fail clock "$pin is on clock net [$net getName]"
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr input_count
      if {$net eq "NULL"} {
        fail inputs "$pin is open"
        continue
      }
      set drivers {}
      foreach other [$net getITerms] {
        if {[[$other getMTerm] getIoType] in {OUTPUT INOUT}} {
          lappend drivers [[$other getInst] getName]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
          lappend drivers "port [$bterm getName]"
        }
      }
      set driver [lindex $drivers 0]
      if {[llength $drivers] != 1} {
        fail inputs "$pin is on net [$net getName] with [llength $drivers] drivers ([join $drivers {, }]), not one tie cell"
      } elseif {![dict exists $spares $driver] || [lindex [dict get $spares $driver] 2] ne "tie"} {
        set what $driver
        if {![string match "port *" $driver]} {
          append what " ([[[$block findInst $driver] getMaster] getName])"
        }
        fail inputs "$pin is on net [$net getName] driven by $what, not by a spare tie cell"
      } elseif {[lindex [dict get $spares $driver] 1] ne $cluster} {
        fail inputs "$pin is tied by $driver, not by a tie cell of cluster $cluster"
      }
    } else {
      incr output_count
      if {$net eq "NULL"} {
        continue
      }
      set loads {}
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          lappend loads [pin_name $other]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend loads "port [$bterm getName]"
      }
      if {[llength $loads] > 0} {
        set more [expr {[llength $loads] > 5 ? " and [expr {[llength $loads] - 5}] more" : ""}]
        fail outputs "$pin drives [join [lrange $loads 0 4] {, }]$more on net [$net getName]"
      }
    }
  }
}

# TIE CELLS
set idle_ties 0
foreach name [lsort [dict keys $spares]] {
  lassign [dict get $spares $name] inst cluster kind
  if {$kind ne "tie"} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      fail clock "$name drives clock net [$net getName]"
    }
    foreach other [$net getITerms] {
      if {$other eq $iterm} {
        continue
      }
      if {[is_spare_input $other]} {
        incr loads
      } else {
        fail ties "$name drives [pin_name $other] on net [$net getName], which is not a spare input"
      }
    }
    foreach bterm [$net getBTerms] {
      fail ties "$name drives port [$bterm getName] on net [$net getName]"
    }
  }
  if {$loads == 0} {
    incr idle_ties
  }
}

# SCAN CHAINS
# The flops' SI and SE are held to tie nets above, and a chain description must not name a spare either.
set chain_elements 0
if {$chains_path ne ""} {
  set channel [open $chains_path]
  set chain -
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\S+)} $line -> chain]} {
      continue
    }
    if {![regexp {^\s+(\d+|-)\s+(flop|lockup|inverter)\s+(\S+)} $line -> position element instance]} {
      continue
    }
    incr chain_elements
    if {[string match spare_* $instance]} {
      fail chains "$instance is $element $position of chain $chain in $chains_path"
    }
  }
  close $channel
  if {$chain_elements == 0} {
    give_up "no chain elements in $chains_path"
  }
}

# DISTANCE TO A WHOLE CLUSTER
# The Manhattan distance from a point to the farthest of a set of points is the largest of x + y and x - y
# against their extremes over the set, so each cluster is kept as four numbers. Distances run between
# cell centres.
set extremes [dict create]
foreach cluster [dict keys $members] {
  set sums {}
  set differences {}
  foreach inst [dict get $members $cluster] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend sums [expr {$x + $y}]
    lappend differences [expr {$x - $y}]
  }
  if {[llength $sums] > 0} {
    dict set extremes $cluster [list [tcl::mathfunc::min {*}$sums] [tcl::mathfunc::max {*}$sums] \
      [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
  }
}
set worst -1
set worst_cell ""
set worst_cluster ""
foreach inst $functional {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set sum [expr {$x + $y}]
  set difference [expr {$x - $y}]
  set best ""
  set best_cluster ""
  dict for {cluster extreme} $extremes {
    lassign $extreme sum_min sum_max difference_min difference_max
    set distance [expr {max($sum - $sum_min, $sum_max - $sum, $difference - $difference_min, $difference_max - $difference)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set best_cluster $cluster
    }
  }
  if {$best ne "" && $best > $worst} {
    set worst $best
    set worst_cell $inst
    set worst_cluster $best_cluster
  }
}
set distance_text "not measured"
if {$worst_cell eq ""} {
  fail distance "no placed cell outside the spares, or no placed cluster, to measure"
} else {
  set distance_text "[microns $worst] um from [$worst_cell getName] ([[$worst_cell getMaster] getName]) to cluster $worst_cluster"
  if {$worst > $reach_limit * $dbu} {
    fail distance "[$worst_cell getName] ([[$worst_cell getMaster] getName]) is [microns $worst] um from the nearest whole cluster ($worst_cluster), over $reach_limit um"
  }
}

# REPORT
set lines [list "SPARES $level in $odb" ""]
lappend lines [format "%-28s %7s" cell spares]
foreach cell [lsort [dict keys $spare_masters]] {
  lappend lines [format "%-28s %7d" $cell [dict get $spare_masters $cell]]
}
lappend lines [format "%-28s %7d" total $logic_count] ""
foreach cell [lsort [dict keys $tie_masters]] {
  lappend lines [format "%-28s %7d  tie cells, counted apart" $cell [dict get $tie_masters $cell]]
}
if {$idle_ties > 0} {
  lappend lines "$idle_ties tie cells drive no spare input"
}
lappend lines "" \
  "clusters          [dict size $members]" \
  "cells as placed   $cells_placed (standard cells, spares and ties included; physical-only cells\
TAPCELL*, FILLER*, DECAP*, well taps and spacers and blocks left out)" \
  "share             [format %.2f $share]% (the $logic_count spare logic cells, tie cells apart, of the cells as placed)" \
  "largest distance  $distance_text (Manhattan, cell centre to the centre of the cluster's farthest cell)" \
  "pins              $input_count spare inputs, $output_count spare outputs"
if {$unplaced > 0} {
  lappend lines "unplaced          $unplaced standard cells outside the spares, left out of the distance"
}
if {$chains_path ne ""} {
  lappend lines "scan chains       $chain_elements elements in $chains_path"
} else {
  lappend lines "scan chains       no chain description given; SI and SE checked on their tie nets only"
}

lappend lines "" [format "%-8s %-7s %-6s %9s %9s %9s %9s" cluster spares ties x_um y_um width_um height_um]
foreach cluster [lsort [dict keys $members]] {
  set box {}
  set count 0
  set ties 0
  foreach inst [dict get $members $cluster] {
    if {[lindex [dict get $spares [$inst getName]] 2] eq "tie"} {
      incr ties
    } else {
      incr count
    }
    if {![$inst isPlaced]} {
      continue
    }
    set bbox [$inst getBBox]
    if {$box eq ""} {
      set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
        [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
    }
  }
  if {$box eq ""} {
    lappend lines [format "%-8s %-7d %-6d %9s %9s %9s %9s" $cluster $count $ties - - - -]
    continue
  }
  lassign $box x0 y0 x1 y1
  lappend lines [format "%-8s %-7d %-6d %9s %9s %9s %9s" $cluster $count $ties [microns $x0] [microns $y0] \
    [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]]
}

lappend lines "" [format "%-62s %s" check result]
foreach {check text} $check_names {
  set count 0
  foreach failure $failures {
    if {[lindex $failure 0] eq $check} {
      incr count
    }
  }
  set result [expr {$count == 0 ? "pass" : "$count failed"}]
  if {$check eq "chains" && $chains_path eq ""} {
    set result "not run"
  }
  lappend lines [format "%-62s %s" $text $result]
}

# SPARE MAP
if {[llength $failures] == 0 && $map_path ne ""} {
  set channel [open $map_path w]
  puts $channel [join {instance cell x_um y_um orientation} \t]
  foreach name [lsort [dict keys $spares]] {
    set inst [lindex [dict get $spares $name] 0]
    lassign [$inst getLocation] x y
    puts $channel [join [list $name [[$inst getMaster] getName] [format %.3f [expr {double($x) / $dbu}]] \
      [format %.3f [expr {double($y) / $dbu}]] [$inst getOrient]] \t]
  }
  close $channel
  lappend lines "" "map               $map_path, [dict size $spares] spares and ties"
}

# VERDICT
if {[llength $failures] > 0} {
  lappend lines ""
  foreach failure $failures {
    lappend lines "  fail [lindex $failure 1]"
  }
  set first [lindex $failures 0 1]
  if {[llength $failures] == 1} {
    lappend lines "SPARES FAIL: $level: $first"
  } else {
    lappend lines "SPARES FAIL: $level: [llength $failures] failures, the first: $first"
  }
} else {
  lappend lines "SPARES PASS: $level $logic_count spares and $tie_count tie cells in [dict size $members] clusters,\
[format %.2f $share]% of $cells_placed cells, largest distance to a whole cluster [microns $worst] um"
}
set channel [open $::env(SPARES_OUT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $failures] > 0} {
  exit 1
}
