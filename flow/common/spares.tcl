# SPARE CELLS
# Sourced by place.tcl after global placement, with the design loaded. Clusters
# of spare cells stand on a 24 um grid over the rows and wherever a row is still
# more than 28 um from a whole cluster, 2 um short of the 30 um that a metal-only
# change may reach, to leave room for legalization. A cluster is four rows of
# at most 2.4 um, narrow enough for the engine's 4 um rule channel. The spares
# of a row have every input on that row's tie cell, and no output connected.
set spare_pitch 24.0
set spare_reach 28.0
set spare_halo 2.0
set spare_rows {
  {sdfh SDFHx1 inv INVx2 nand2 NAND2x1 tie TIELOx1}
  {sdfh SDFHx1 inv INVx2 nor2 NOR2x1 tie TIELOx1}
  {buf BUFx2 nand2 NAND2x1 aoi21 AOI21x1 aoi22 AOI22x1 tie TIELOx1}
  {buf BUFx2 nor2 NOR2x1 oai21 OAI21x1 oai22 OAI22x1 xor2 XOR2x2 tie TIELOx1}
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Masters and the cluster's size
set spare_width 0
foreach row $spare_rows {
  set width 0
  foreach {kind cell} $row {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} {
      error "no master ${cell}_ASAP7_75t_L for the spare cells"
    }
    set width [expr {$width + [$master getWidth]}]
  }
  set spare_width [expr {max($spare_width, $width)}]
}
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
set spare_height [expr {[llength $spare_rows] * $row_height}]

# FREE AREA
# Rows less the macros with their halos and the hard blockages. Soft
# blockages, such as the engine's rule channel, hold cells after repair and
# take spares too.
set keepouts {}
set halo [expr {round($spare_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Row spans by their lower edge
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

proc spare_box_free {x y} {
  global keepouts row_spans spare_width spare_height row_height
  set x1 [expr {$x + $spare_width}]
  set y1 [expr {$y + $spare_height}]
  foreach box $keepouts {
    lassign $box kx0 ky0 kx1 ky1
    if {$x < $kx1 && $kx0 < $x1 && $y < $ky1 && $ky0 < $y1} {
      return 0
    }
  }
  for {set row_y $y} {$row_y < $y1} {incr row_y $row_height} {
    if {![dict exists $row_spans $row_y]} {
      return 0
    }
    set inside 0
    foreach span [dict get $row_spans $row_y] {
      lassign $span sx0 sx1
      if {$sx0 <= $x && $x1 <= $sx1} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}

# The free position nearest to a point, on the site grid and on a pair of rows,
# searched outward in steps of 1 um up to 24 um; empty if there is none.
set core [$block getCoreArea]
proc spare_snap {x y} {
  global core site_width row_height spare_width spare_height dbu
  set x0 [$core xMin]
  set y0 [$core yMin]
  set step [expr {round($dbu)}]
  for {set radius 0} {$radius <= 24} {incr radius} {
    set best {}
    for {set dx -$radius} {$dx <= $radius} {incr dx} {
      foreach dy [lsort -unique [list [expr {$radius - abs($dx)}] [expr {abs($dx) - $radius}]]] {
        set cx [expr {$x + $dx * $step - $spare_width / 2}]
        set cy [expr {$y + $dy * $step - $spare_height / 2}]
        set cx [expr {$x0 + round(double($cx - $x0) / $site_width) * $site_width}]
        set cy [expr {$y0 + round(double($cy - $y0) / $row_height) * $row_height}]
        if {[spare_box_free $cx $cy]} {
          return [list $cx $cy]
        }
      }
    }
  }
  return {}
}

# INSERTION
set spare_clusters {}
proc spare_cluster_add {x y} {
  global block db spare_rows spare_clusters row_height
  set id [format %02d [expr {[llength $spare_clusters] + 1}]]
  set index [dict create]
  set row_y $y
  set tie_index 0
  foreach row $spare_rows {
    set tie_net [odb::dbNet_create $block spare_${id}_low_$tie_index]
    set row_x $x
    foreach {kind cell} $row {
      set number [expr {[dict exists $index $kind] ? [dict get $index $kind] : 0}]
      dict set index $kind [expr {$number + 1}]
      set master [$db findMaster ${cell}_ASAP7_75t_L]
      set inst [odb::dbInst_create $block $master spare_${id}_${kind}_$number]
      $inst setLocation $row_x $row_y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set direction [$mterm getIoType]
        if {($kind eq "tie" && $direction eq "OUTPUT") || ($kind ne "tie" && $direction eq "INPUT")} {
          $iterm connect $tie_net
        }
      }
      set row_x [expr {$row_x + [$master getWidth]}]
    }
    $tie_net setDoNotTouch 1
    set row_y [expr {$row_y + $row_height}]
    incr tie_index
  }
  lappend spare_clusters [list $x $y]
}

# Manhattan distance from a point to the far corner of a cluster
proc spare_reach_of {px py cluster} {
  global spare_width spare_height
  lassign $cluster x y
  set dx [expr {max(abs($px - $x), abs($px - $x - $spare_width))}]
  set dy [expr {max(abs($py - $y), abs($py - $y - $spare_height))}]
  return [expr {$dx + $dy}]
}

# Grid points
set pitch [expr {round($spare_pitch * $dbu)}]
for {set gy [expr {[$core yMin] + $pitch / 2}]} {$gy < [$core yMax]} {incr gy $pitch} {
  for {set gx [expr {[$core xMin] + $pitch / 2}]} {$gx < [$core xMax]} {incr gx $pitch} {
    set spot [spare_snap $gx $gy]
    if {[llength $spot] == 0} {
      continue
    }
    set taken 0
    foreach cluster $spare_clusters {
      if {[spare_reach_of [lindex $spot 0] [lindex $spot 1] $cluster] < $pitch / 2} {
        set taken 1
      }
    }
    if {!$taken} {
      spare_cluster_add {*}$spot
    }
  }
}
set grid_clusters [llength $spare_clusters]

# Rows still out of reach, sampled every 2 um along every fourth row
set reach [expr {round($spare_reach * $dbu)}]
set sample_step [expr {round(2.0 * $dbu)}]
set samples {}
foreach row_y [lsort -integer [dict keys $row_spans]] {
  if {(($row_y - [$core yMin]) / $row_height) % 4 != 0} {
    continue
  }
  foreach span [dict get $row_spans $row_y] {
    lassign $span sx0 sx1
    for {set sx $sx0} {$sx < $sx1} {incr sx $sample_step} {
      set free 1
      foreach box $keepouts {
        lassign $box kx0 ky0 kx1 ky1
        if {$sx >= $kx0 && $sx < $kx1 && $row_y >= $ky0 && $row_y < $ky1} {
          set free 0
        }
      }
      if {$free} {
        lappend samples [list $sx [expr {$row_y + $row_height / 2}]]
      }
    }
  }
}
set unreachable 0
foreach sample $samples {
  lassign $sample sx sy
  set near 0
  foreach cluster $spare_clusters {
    if {[spare_reach_of $sx $sy $cluster] <= $reach} {
      set near 1
      break
    }
  }
  if {$near} {
    continue
  }
  set spot [spare_snap $sx $sy]
  if {[llength $spot] == 0 || [spare_reach_of $sx $sy $spot] > $reach} {
    incr unreachable
    continue
  }
  spare_cluster_add {*}$spot
}
if {$unreachable > 0} {
  error "SPARES $unreachable row samples have no free place for a cluster within $spare_reach um"
}
puts "SPARES [llength $spare_clusters] clusters ($grid_clusters on the grid) over [llength $samples] row samples"

# Supplies first: global_connect skips instances that are marked don't-touch.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
