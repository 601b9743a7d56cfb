source $::env(FLOW_COMMON)/setup.tcl
set eco_dir $::env(ECO_BUILD)
set ::clock_tree_built 1
source $project_dir/eco/default_action/common.tcl
read_db $eco_dir/$::env(ECO_INPUT)
set block [ord::get_db_block]
set_layers
load_state

# ROUTING
# The global router gives every net its guides. Only the nets whose pins
# changed lose their wires, and the detailed router routes them alone.
global_route -congestion_iterations 50
set rerouted 0
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "ECO routing: $rerouted nets routed again"

# The router can stop on a pin without an access point on a net that the ECO
# did not touch (DRT-1231). That net loses its wires too, and the route
# starts again.
file mkdir $eco_dir/reports
for {set attempt 1} {1} {incr attempt} {
  set route_log $eco_dir/reports/eco_route_$attempt.log
  set failed [catch {tee -file $route_log [list detailed_route \
    -output_drc $eco_dir/reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]} message]
  if {!$failed} {
    break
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
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO: [$net getName] routed again for $pin"
  }
}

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
set channel [open $eco_dir/eco_nets.txt w]
foreach net $changed_nets {
  puts $channel [$net getName]
}
close $channel
puts "ECO done: [dict size $new_cell] cells added, $rerouted nets routed again"
