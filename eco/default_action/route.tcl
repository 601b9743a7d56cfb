source $::env(FLOW_COMMON)/setup.tcl
set eco_dir $::env(ECO_BUILD)
set ::clock_tree_built 1
set pass $::env(ECO_PASS)
source $project_dir/eco/default_action/common.tcl
read_db $eco_dir/$::env(ECO_INPUT)
set block [ord::get_db_block]
set_layers
load_state

# WIRES AND PASSES
file mkdir $eco_dir/reports
proc destroy_wires {net} {
  global changed_nets
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    if {[lsearch -exact $changed_nets $net] < 0} {
      lappend changed_nets $net
    }
  }
}

# The router can also stop on a pin without an access point on a net that
# the ECO did not touch (DRT-1231). That net loses its wires too, and the
# pass starts again.
proc route_pass {pass iterations} {
  global block eco_dir
  for {set attempt 1} {1} {incr attempt} {
    set route_log $eco_dir/reports/eco_route_${pass}_$attempt.log
    set failed [catch {tee -file $route_log [list detailed_route \
      -output_drc $eco_dir/reports/eco_route_${pass}_drc.rpt -droute_end_iter $iterations -verbose 1]} message]
    if {!$failed} {
      return $eco_dir/reports/eco_route_${pass}_drc.rpt
    }
    set channel [open $route_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {$attempt == 4 || [llength $pins] == 0} {
      error "ECO: detailed route stopped: $message"
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set name [string range $pin 0 [expr {$slash - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        error "ECO: no instance for $pin"
      }
      destroy_wires [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      puts "ECO: the net of $pin routed again"
    }
  }
}

# ROUTING
# The first pass routes the nets whose pins changed. Base wires that cross
# the new cells' pins stay where they are in it, which leaves shorts and
# spacing faults around the new cells, so it stops early. Each later pass, in
# a session of its own, takes the wires off the nets in the last pass's
# faults and routes them again with fresh guides.
if {$pass == 1} {
  foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO route pass 1: [llength $changed_nets] nets changed"
  set iterations 10
} else {
  set channel [open $eco_dir/reports/eco_route_[expr {$pass - 1}]_drc.rpt]
  set text [read $channel]
  close $channel
  set names {}
  foreach {line sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
    foreach source $sources {
      if {[string match net:* $source]} {
        lappend names [string range $source 4 end]
      }
    }
  }
  foreach name [lsort -unique $names] {
    destroy_wires [$block findNet $name]
  }
  puts "ECO route pass $pass: [llength [lsort -unique $names]] nets in faults routed again"
  set iterations 64
}
global_route -congestion_iterations 50
set report [route_pass $pass $iterations]
set channel [open $report]
set faults [regexp -all {violation type:} [read $channel]]
close $channel
puts "ECO route pass $pass: $faults faults"
save_state
if {$faults > 0} {
  write_db $eco_dir/eco_3_route_$pass.odb
  exit
}
set rerouted [llength $changed_nets]

# FILL AND OUTPUT
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect
write_db $eco_dir/8_final.odb
write_def $eco_dir/8_final.def
write_verilog $eco_dir/8_final.v
set channel [open $eco_dir/eco_cells.tsv w]
puts $channel "cell\tmaster\tx_um\ty_um"
foreach cell [dict keys $new_cell] {
  lassign [$cell getLocation] x y
  puts $channel [format "%s\t%s\t%.3f\t%.3f" [$cell getName] [[$cell getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $channel
save_state
puts "ECO done: [dict size $new_cell] cells added, $rerouted nets routed again"
