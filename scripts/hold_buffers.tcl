# Run in openroad: env HOLD_ODB=build/LEVEL/8_final.odb openroad -exit -no_init -no_splash scripts/hold_buffers.tcl
# Counts the resizer's hold buffers (instances hold*) by the path that each chain of them serves.
if {![info exists ::env(HOLD_ODB)] || ![file readable $::env(HOLD_ODB)]} {
  puts "HOLD FAIL: no database in HOLD_ODB"
  exit 1
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# SINKS
# The pins at the end of a buffer chain, through any further buffers
proc chain_sinks {inst} {
  set sinks {}
  set pending [list [output_net $inst]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        lappend pending [output_net $load]
      } else {
        lappend sinks $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend sinks $bterm
    }
  }
  return $sinks
}

# SOURCE
# The driver ahead of a buffer chain, through any further buffers
proc chain_source {inst} {
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return $driver
    }
    set inst $driver
  }
}

proc sink_class {sink} {
  if {[string match *dbBTerm* $sink]} {
    return "output port"
  }
  set inst [$sink getInst]
  set master [[$inst getMaster] getName]
  set pin [[$sink getMTerm] getName]
  if {[string match cls_engine $master]} {
    return "engine boundary"
  }
  if {[string match fakeram* $master]} {
    if {[string match *staging* [$inst getName]]} {
      return "staging buffer pins"
    }
    return "SRAM pins"
  }
  if {$pin eq "SI"} {
    return "scan shift (Q to SI)"
  }
  if {[string match DLL* $master]} {
    return "lockup latches"
  }
  return "register data"
}

# COUNT
set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set source [chain_source $inst]
  set classes {}
  foreach sink [chain_sinks $inst] {
    lappend classes [sink_class $sink]
  }
  set classes [lsort -unique $classes]
  if {[llength $classes] == 0} {
    puts "HOLD FAIL: [$inst getName] drives nothing"
    exit 1
  }
  set class [join $classes " + "]
  if {$source eq "port" && $class ne "engine boundary"} {
    set class "input port to $class"
  }
  dict incr counts $class
}
puts "HOLD [file tail $::env(HOLD_ODB)]: $total hold buffers"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "HOLD %6d  %s" $count $class]
}
