# Run in openroad with LAYOUT_ODB naming the database; prints the raw figures that scripts/targets.py judges.
if {![info exists ::env(LAYOUT_ODB)] || ![file readable $::env(LAYOUT_ODB)]} {
  puts "LAYOUT FAIL: no database in LAYOUT_ODB"
  exit 1
}
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "LAYOUT FAIL: $::env(LAYOUT_ODB) holds no block"
  exit 1
}

proc microns {box} {
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

set core [$block getCoreArea]
puts "LAYOUT core [microns $core]"

# MACROS
# Halo widths are west, south, east and north; -1 where the instance has none.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    set widths {-1 -1 -1 -1}
  } else {
    set widths [microns $halo]
  }
  puts "LAYOUT macro [$inst getName] [$master getName] [microns [$inst getBBox]] $widths"
}

# STANDARD CELLS
# Fill, decap and taps are left out, as in the sign-off cell count.
array set count {L 0 R 0 SL 0 other 0}
set area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    incr count($flavour)
  } else {
    incr count(other)
  }
}
puts [format "LAYOUT cells area %.3f lvt %d rvt %d slvt %d other %d unplaced %d" $area $count(L) $count(R) \
  $count(SL) $count(other) $unplaced]
puts "LAYOUT done"
