# Run in sta from the project root with HANDOFF_LEVEL, HANDOFF_MODE, HANDOFF_CORNER (SS, TT or FF),
# HANDOFF_NETLIST, HANDOFF_SPEF, HANDOFF_OUT (a file), HANDOFF_WORK (a folder) and, for the top,
# HANDOFF_ENGINE_LIB.
source [file join [file dirname [info script]] sta_common.tcl]
set failure_prefix "HANDOFF FAIL"

foreach name {HANDOFF_LEVEL HANDOFF_MODE HANDOFF_CORNER HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_OUT HANDOFF_WORK FLOW_HOME} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc constraints/$level/$mode.sdc
if {$corner ni {SS TT FF}} {
  give_up "corner $corner is not SS, TT or FF"
}
set inputs [list $sdc $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF)]
if {$level eq "coati_cls"} {
  if {![info exists ::env(HANDOFF_ENGINE_LIB)]} {
    give_up "HANDOFF_ENGINE_LIB is not set"
  }
  lappend inputs $::env(HANDOFF_ENGINE_LIB)
}
foreach path $inputs {
  if {![file readable $path] || [file size $path] == 0} {
    give_up "no $path"
  }
}

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set work $::env(HANDOFF_WORK)
file mkdir $work
read_asap7_libraries $lib_dir $corner $work/${level}_${mode}_${corner}_
if {$level eq "coati_cls"} {
  read_liberty $::env(HANDOFF_ENGINE_LIB)
}

# DESIGN
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# Read as for the Liberty views: no driving cell on the clock ports, tree built, clocks propagated,
# and the parasitics read again for the loads that the SDC sets.
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  give_up "$sdc: $message"
}
# The views are measured with this edge at the clock port (flow/common/abstract.tcl), so the budgets'
# reference arrivals count from it too.
set_input_transition [clock_port_transition $level $corner] [get_ports clk]
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set raw $work/${level}_${mode}_${corner}.raw.sdc
write_sdc -no_timestamp -digits 3 $raw

# CLOCK ARRIVAL AT A REFERENCE PIN
# A budget with -reference_pin counts from the late arrival for -max and the early one for -min, at
# the pin's transition that follows the clock's edge (the trees do not invert).
proc latency {pin clock edge side} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set found {}
  dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
    lassign $key name arrival_corner source_edge
    if {$name eq $clock && $source_edge eq $edge} {
      lappend found $time
    }
  }
  if {[llength $found] == 0} {
    give_up "no $side arrival of $clock ($edge) at $pin"
  }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$found]]
}

# PORTS ONLY
# Each command of the timer's own SDC is kept, resolved to the ports, or left out where the views
# already hold it. Anything else that names an inner object stops the script.
set channel [open $raw]
set commands {}
set command ""
foreach line [split [read $channel] "\n"] {
  append command $line "\n"
  if {![string match {*\\} $line]} {
    if {[string trim $command] ne ""} {
      lappend commands [string trimright $command]
    }
    set command ""
  }
}
close $channel

set inner_clocks {}
foreach command $commands {
  if {[regexp {^create_generated_clock -name (\S+) -source \[get_ports \{(\S+)\}\] (.*) \[get_pins \{(\S+)\}\]$} \
      $command -> name source waveform target]} {
    dict set inner_clocks $name [list $source $waveform $target]
  }
}

set kept {}
set output_shifts {}
set unclocked_budgets {}
set left_out {}
set divided_ports {}
foreach command $commands {
  set flat [regsub -all {\\\n\s*} $command " "]
  regexp {^(\S+)} $flat -> verb
  if {$verb in {current_design} || [string match "#*" $flat]} {
    continue
  }

  # The views carry the block's derates. Case analysis on a register output names an inner pin, and
  # the views hold the functional mode's.
  if {$verb eq "set_timing_derate" || ($verb eq "set_case_analysis" && [string match {*get_pins*} $flat])} {
    dict incr left_out $verb
    continue
  }

  # Clocks generated inside the block
  set named_clocks [regexp -all -inline {get_clocks \{[^\}]+\}} $flat]
  set bare_clock ""
  if {$verb in {set_clock_uncertainty set_clock_transition set_clock_latency}} {
    regexp {(\S+)$} $flat -> bare_clock
  }
  set inner ""
  dict for {name definition} $inner_clocks {
    if {$bare_clock eq $name || "get_clocks \{$name\}" in $named_clocks} {
      set inner $name
    }
  }
  if {$verb eq "create_generated_clock" && [regexp {^\S+ -name (\S+)} $flat -> name] && [dict exists $inner_clocks $name]} {
    dict incr left_out "generated clock $name"
    continue
  }
  if {$verb in {set_clock_uncertainty set_propagated_clock} && $inner ne "" && [llength $named_clocks] <= 1} {
    continue
  }

  # A clock generated on a port from an inner one is generated from the inner one's source instead.
  if {$verb eq "create_generated_clock" && [regexp {^create_generated_clock -name (\S+) -source \[get_pins \{(\S+)\}\] -master_clock \[get_clocks \{(\S+)\}\] -divide_by 1 \[get_ports \{(\S+)\}\]$} \
      $flat -> name source master port]} {
    if {![dict exists $inner_clocks $master] || [lindex [dict get $inner_clocks $master] 2] ne $source} {
      give_up "cannot write $name on ports: $flat"
    }
    lassign [dict get $inner_clocks $master] root waveform
    regsub {\s*-master_clock \[get_clocks \{\S+\}\]} $waveform "" waveform
    set root_clock ""
    foreach clock [all_clocks] {
      if {![get_property $clock is_generated] && $root in [lmap pin [get_property $clock sources] {get_full_name $pin}]} {
        set root_clock [get_name $clock]
      }
    }
    if {$root_clock eq ""} {
      give_up "no clock on $root, the source of $master"
    }
    lappend kept "create_generated_clock -name $name -source \[get_ports {$root}\] -master_clock \[get_clocks {$root_clock}\] $waveform \[get_ports {$port}\]"
    dict set divided_ports $name [list $root_clock [expr {round([get_property [get_clocks $name] period] / [get_property [get_clocks $root_clock] period])}]]
    continue
  }
  if {$inner ne ""} {
    give_up "cannot write on ports, it names the inner clock $inner: $flat"
  }

  # Budgets from a register's clock arrival count from the clock port here.
  if {[regexp {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (-clock_fall )?-(min|max) (-add_delay )?-reference_pin \[get_pins \{(\S+)\}\] (\[get_ports \{\S+\}\])$} \
      $flat -> verb value clock fall side add reference ports]} {
    set edge [expr {$fall eq "" ? "rise" : "fall"}]
    set shift [latency $reference $clock $edge $side]
    set value [expr {$verb eq "set_input_delay" ? $value + $shift : $value - $shift}]
    if {$verb eq "set_output_delay" && $side eq "max"} {
      regexp {\{(\S+)\}} $ports -> port
      dict set output_shifts $port $shift
    }
    lappend kept [format "%s %.3f -clock \[get_clocks {%s}\] %s-%s %s%s" $verb $value $clock $fall $side $add $ports]
    continue
  }
  if {[regexp {get_(pins|cells|nets|lib_cells)} $flat]} {
    give_up "cannot write on ports: $flat"
  }
  if {[regexp {^set_max_delay -ignore_clock_latency -from \[get_ports \{(\S+)\}\] ([0-9.]+)$} $flat -> port value]} {
    dict set unclocked_budgets $port $value
  }
  lappend kept $command
}

# PATHS THROUGH THE BLOCK
# A reset budget set with -ignore_clock_latency counts an output's budget from the clock's ideal edge,
# not from the reference register's arrival that the output delays above count from. Each path from
# such a port to an output gets its own budget, which leaves it the required time that the block's
# constraints give it.
set through_budgets {}
dict for {input value} $unclocked_budgets {
  dict for {output shift} $output_shifts {
    set ends [find_timing_paths -from [get_ports $input] -to [get_ports $output] -path_delay max]
    if {[llength $ends] == 0 || [[lindex $ends 0] is_unconstrained]} {
      continue
    }
    lappend through_budgets [format "set_max_delay -ignore_clock_latency -from \[get_ports {%s}\] -to \[get_ports {%s}\] %.3f" \
      $input $output [expr {$value - $shift}]]
  }
}

# The views time the registers of a divided clock on its root clock, so the budgets at the ports
# of such a clock span its whole period: the capture moves to the next edge of the divided clock,
# and hold stays on the launch edge.
set multicycles {}
dict for {name relation} $divided_ports {
  lassign $relation root_clock ratio
  if {$ratio < 2} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach line $kept {
    if {[regexp "^set_(input|output)_delay .*-clock \\\[get_clocks \\{$name\\}\\\] .*\\\[get_ports \\{(\\S+)\\}\\\]$" $line -> direction port]} {
      lappend ${direction}s $port
    }
  }
  set inputs [lsort -unique $inputs]
  set outputs [lsort -unique $outputs]
  if {[llength $inputs] > 0} {
    lappend multicycles "set_multicycle_path -setup -end $ratio -from \[get_ports {$inputs}\]" \
      "set_multicycle_path -hold -end [expr {$ratio - 1}] -from \[get_ports {$inputs}\]"
  }
  if {[llength $outputs] > 0} {
    lappend multicycles "set_multicycle_path -setup -start $ratio -to \[get_ports {$outputs}\]" \
      "set_multicycle_path -hold -start [expr {$ratio - 1}] -to \[get_ports {$outputs}\]"
  }
}

# OUTPUT
set summary {}
dict for {what count} $left_out {
  lappend summary [expr {[string match "generated clock*" $what] ? $what : "$count $what"}]
}
set channel [open $::env(HANDOFF_OUT) w]
puts $channel "# Written by scripts/handoff_sdc.tcl from $sdc at $corner, on the final netlist and its extraction."
puts $channel "# Ports only, in ps and fF. Budgets that count from a register's clock arrival count from the clock port."
puts $channel "# Left out, as inside the block: [join $summary {, }]."
puts $channel "current_design $level"
puts $channel [join $kept "\n"]
if {[llength $through_budgets] > 0} {
  puts $channel "# Paths through the block under a reset budget, whose outputs' budgets count from the clock's ideal edge."
  puts $channel [join $through_budgets "\n"]
}
if {[llength $multicycles] > 0} {
  puts $channel "# The views time the registers of [join [dict keys $divided_ports] {, }] on its root clock: the budgets span its period."
  puts $channel [join $multicycles "\n"]
}
close $channel
puts "HANDOFF wrote $::env(HANDOFF_OUT): [llength $kept] commands, [llength $through_budgets] budgets through the block, [llength $multicycles] multicycle paths, left out [join $summary {, }]"
